==========================================================
2026-12-25: strict antenna check of the engine and the top
==========================================================

Check
=====

The router's antenna check and the sign-off command cannot see a net that
crosses an engine's edge, because the engine's abstract has no antenna
areas. The top's routing therefore places an sg13g2_antennanp beside every
engine input pin and beside every gate that an engine output drives. The
kit's KLayout antenna deck is no proof that these diodes work. It decides
whether a net has a diode on the fully connected net and then judges every
layer of that net against the limit with a diode (20000), so a diode that
only a higher metal joins still passes the long wire below it.

The strict deck is derived from the kit deck at run time
(``scripts/antenna_strict.py derive``, written to
``build/antenna/antenna_strict.drc``). The diode flag is held at 0, so every
gate is judged against the limits without a diode (200 for the metal rules
Ant.b, 20 for the via rules Ant.d). Each layer's ratio is 0 where the net, as
connected up to that layer, holds more than 0.16 um2 of diffusion. A diode
thus protects only the layer that joins it and those above. Each of the
three edits and the edit of the deck's folder must match exactly once in the
kit deck, and the derivation stops otherwise. Each was found once.

Every marker of the deck is a gate polygon that carries the net's ratios. The
summary reads the cumulative ratio of the marker's rule and fails a marker
above 1.1 times the rule's limit (220 for metal, 22 for vias). Markers of
Ant.a, Ant.c and Ant.g to Ant.i are not read for a ratio and fail as they
are. A report
fails when it is missing, empty or cut, when another deck or another top
cell wrote it, or when any of the 31 rules is absent from it. The deck
reports no ratio below its limit, so a clean run shows that no gate reached
200 (20 for vias) and gives no margin.

Results
=======

Every run used cores 2 and 3 with two threads. The following table gives
each run with the layout it read, its markers over all 31 rules, and its
wall time. The deck's own log gives the peak memory.

=============  ===========================  =======  ===========  ========  ========
Level          GDS (written, SHA-256)       Markers  Worst ratio  Run time  Memory
=============  ===========================  =======  ===========  ========  ========
tf_engine      10:26:16, ``4b1aa073``       0        below 200    2473 s    4.1 GiB
tf_top         10:37:52, ``b15fdeaa``       0        below 200    4932 s    6.0 GiB
tf_top         11:27:32, ``9de15c77``       0        below 200    4572 s    6.0 GiB
=============  ===========================  =======  ===========  ========  ========

The layout of the first top run was replaced at 11:27:32 while the check ran,
after its size had stood for 18 minutes, so the check was repeated on the
new one, which did not change during the second run. Both levels pass. The
summaries (``build/antenna/tf_engine.summary`` and ``tf_top.summary``) list
every rule with no marker, and the following lines are from the second top
run.

.. code-block:: text

   antenna: tf_top deck exit 0 after 4572 s
   Ant.b_Metal4            200        0          -      0        0
   Ant.d_Via4               20        0          -      0        0
   markers    0
   failing    0
   RESULT     PASS

The engine holds no antennanp (``recog_diode has 0 polygons`` in the deck's
log). The top's layouts hold 882 and 886 diode recognition shapes, two for
each antennanp.

Refusal
=======

``make antenna-refusal`` draws three layouts from the kit's sg13g2_inv_1 and
sg13g2_antennanp at run time. Each has a Metal2 line of 0.3 um by 300 um on
the inverter's input, whose two gates hold 0.24 um2. The line has no diode
in the first case, a diode joined only through Metal3 in the second, and a
diode joined on Metal2 in the third. The following table compares the strict
deck with the kit deck, which was run once by hand on the same layouts.

==============  ======================================  ==============
Case            Strict deck                             Kit deck
==============  ======================================  ==============
bare            12 markers, 373.2, FAIL                 12 markers
late_diode      12 markers, 373.2, FAIL                 0 markers
clean           0 markers, PASS                         0 markers
==============  ======================================  ==============

The markers of both failing cases are Ant.b_Metal2 to Ant.b_TopMetal2, one
per gate and rule, with m2_ratio at 372.6 and sum_m1_m2 at 373.2. Each deck
run took 3 s to 5 s. The target passes only when both bad cases fail with an
Ant.b_Metal2 marker and the clean case passes. It also requires that a
missing, an empty and a cut report, a report of another top cell and a report
whose generator line names the kit deck all fail. It passed, and a
derivation from kit decks with one of the four edited strings altered
stopped with a count of 0 in each case.

Not checked
===========

The kit deck was run only on the refusal layouts. Neither level gave a
marker, so the reading of ratios was exercised on the refusal layouts alone.
The allowance of 1.1 times the limit is applied to the via rules as to the
metal rules. The deck counts any source or drain diffusion over 0.16 um2 as
a diode, so a net joined to its driver at a low metal passes as well. The
targets were run through ``make -f scripts/antenna.mk`` alone, with the
default layout folder (build/layout).

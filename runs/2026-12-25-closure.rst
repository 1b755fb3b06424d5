=========================================================
2026-12-25: both levels rebuilt and signed off after the overlap
=========================================================

Both levels were rebuilt from synthesis after the window overlap (record
2026-12-24-window-overlap.rst), with a new top grid, and taken through
whole sign-off runs, the engine first. This record gives the causes found on
the way and the fix of each.

Engine
======

Four trial runs of the engine flow on the frozen netlist came first, each
in its own folder. The following table gives their figures (slack in ns at
the slow corner).

=====================================  ==========  ==========  ======  =======  ====
Trial                                  Placement   Global      Tree    Routed   Hold
                                                   route
=====================================  ==========  ==========  ======  =======  ====
TopMetal1 pitch 37.8 um, shift scenes  -0.340      -0.039      -0.283  +0.007   0.135
pitch 50.4 um, shift scenes            -0.027      -0.004      -0.040  +0.051   0.136
and placement margin 0.05 ns           -0.008      +0.033      -0.033  +0.032   0.134
and hit buffers' capture fenced        -0.431      --          --      --       --
=====================================  ==========  ==========  ======  =======  ====

The denser TopMetal1 grid cost 0.044 ns of routed setup, and sign-off feeds
the engine over the whole length of its pins (0.08% of drop at its
sign-off power), so the pitch stayed at 50.4 um. Hold is now repaired in
four scenes (functional and shift, slow and fast), which takes the shift
mode's fast hold, +0.002 ns in the last sign-off, to the 0.1 ns margin. The
hit buffers' capture flops feed their read stage through the bank select,
and fencing them dragged lane paths to -0.43 ns, so only the stores'
capture flops are fenced.

The first run on the new netlist sized the outline from the cell area and
grew it to 1645.92 x 1878.66 um, which broke the die-area goal of the
limits (3.09 against at most 2.975 mm2). The floorplan now keeps the outline
of RTL freeze and reports the starting utilization, 0.651 of the rows.

The first sign-off run found the mutation test unable to start: run
``params`` failed the merge's assertion ("engine 0 ran two windows ahead of
the merge") on the RTL as the tool reads it. The store's group release, an
indexed part-select, became a negative-base select in that read, which the
simulator took as group 0, so released slots were never freed there. The
release is now written as a shift, which is equal in function, and all
twelve runs and the mutants pass.

The following table gives the stages of the engine that was signed off.

=========  ==========  ========  ========  =====  ========
Stage      Setup (ns)  Hold      Overflow  DRC    Antennas
=========  ==========  ========  ========  =====  ========
placement  -0.038      --        --        --     --
groute     +0.015      --        469       --     --
cts        +0.101      +0.100    --        --     --
route      +0.173      +0.134    375       0      0
=========  ==========  ========  ========  =====  ========

Sign-off (whole run with ``--record``): SIGNOFF PASS, 29 checks, setup
+0.191 ns and hold +0.133 ns over every mode and corner, mutants 26 of 30
(control 18 of 20), drop 0.085% at its 88.9 mW, die 2.974 mm2. Excerpt in
runs/signoff/tf_engine-2026-12-25.txt.

Top
===

The top's grid was designed anew for five taps per rail, every one on
TopMetal2 (datasheet, section 10.3). Five designs were judged in a trial
drop analysis of the floorplan at 761 mW, each engine's load spread over
its pins from the fourth on. The following table gives them.

=================================================  ========  ========
Grid                                               VDD (mV)  VSS (mV)
=================================================  ========  ========
TopMetal2 east to west, east taps on TopMetal1        119.1     104.0
TopMetal2 straps north to south over every engine      30.5      28.9
pin, ending 40 um into the strips
straps run to the ring, TopMetal1 bridges               24.4      21.9
16 um TopMetal1 beneath each strap in the strips        15.2      15.0
and via arrays on a common cut grid                     14.9      14.7
=================================================  ========  ========

The limit is 13.2 mV (1.1%). What remains lies in spreading each tap's
current 823 um east and west along the strip bars and the ring, and the
strips hold no room for more TopMetal2 (63% of the die and 67% of the worst
1 mm window against 70%). Sign-off's third whole run of the top reads
1.166% (VDD) and 1.201% (VSS) at its steady full load, with the worst node
at engine 0's supply node. This stays open.

The first route of the new grid ended with 11,649 router violations, all
TopVia2 cuts in the supply nets: the script's via arrays under the strip
straps met the grid's own vias in the east engine column, whose pins miss
the 50.4 um strap pitch by 2.88 um. The arrays now sit on a common cut grid
and keep 1.06 um from every existing cut (0 violations in the router's
check of the grid, drop unchanged).

Flat timing of the first routed top failed two scan inputs by 0.55 ns in
the functional mode: the engine's view counts its own clock latency into
the setup at its scan inputs, which the bound of 31.25 ns with
``-ignore_clock_latency`` does not, so the top's flow saw about 1.7 ns more
than there was. The scan inputs are now bounded to the engine pins with the
engine's own 2.5 ns left to it, and flat timing passes (90 of 90).

The first sign-off run of the top missed setup by 0.098 ns on one path of
the merge (``process_bank`` to ``candidate_entry[9]``), where the flow read
+0.101 ns. A nand4_1 drove 111 fF at a slew of 1.99 ns, and the sign-off's
slow extraction (1.12 times the nominal capacitance) made it 1.72 ns. A
setup margin of 0.25 ns in the routed repair left the path at +0.100 ns, so
the routed stage now also bounds every net's slew to 1.0 ns and repairs hold
again after it.

Not checked
===========

The kit's extra DRC rules and density rules were not run. The flow's
extraction uses the kit's nominal rules, and both library corners share it.

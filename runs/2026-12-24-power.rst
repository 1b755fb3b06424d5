=============================================
2026-12-24: workload power of the routed design
=============================================

Runs
====

The routed layouts of commit 5a64584 (engine with the window
overlap, top with the grid of five TopMetal2 taps per rail) were reported
for the bench runs ``workload``, ``partial`` and ``idle`` over four whole
windows of their steady part, at the slow (1.08 V, 125 C) and typical
(1.20 V, 25 C) corners, with ``make power-table``. Both corners use the one
extraction that the kit's rules give. The full tables are written to
``build/power/table.rst``.

Results
=======

The totals are given in the following table, in mW. Standard-cell power is
the total without the SRAM macros, and the shares are taken against full
load.

=========  ========  =======  =====  ============  =============  ==========
Corner     Workload  Partial  Idle   Cells, full   Partial share  Idle share
=========  ========  =======  =====  ============  =============  ==========
slow         757.48   204.88  21.25        744.08  27.1%          2.9%
typical      917.26   248.94  26.94        901.13  27.2%          3.0%
=========  ========  =======  =====  ============  =============  ==========

Both shares are within the limits of 40% and 15%. Full load splits as
follows at the slow corner, in mW.

=========  ==========  ==========  =============  =====  =======  ======
Part       Clock tree  Sequential  Combinational  Macro  Leakage  Total
=========  ==========  ==========  =============  =====  =======  ======
u_engine0       19.17       60.90         101.41   3.34     0.09  184.93
u_engine1       19.20       61.40         101.88   3.38     0.09  185.95
u_engine2       18.98       61.27         101.82   3.34     0.09  185.50
u_engine3       18.31       59.77          99.70   3.20     0.09  181.07
top's own       14.60        3.71           1.51   0.14     0.06   20.03
total           90.26      247.06         406.31  13.40     0.44  757.48
=========  ==========  ==========  =============  =====  =======  ======

In partial load the three idle engines draw 1.21 mW each, and the top's own
logic 17.57 mW, of which 14.33 mW is its clock tree.

Power spent without work
========================

Full load is 1.9 to 3.0 times the planned 250 to 400 mW. The breakdown of
the layouts before the window overlap (the same flow, 761 mW) was searched
for power spent without work, per module from the instance tables, with the
multiplier operand toggles counted on the workload's RTL dump
(``scripts/power_slots.py``). The 22 multipliers of an engine take 70% of
the engines' power, and each has its first stage enabled in 1,248 of 1,967
cycles of the window, so that power does work. The candidates are given in
the following table, at the slow corner.

================================================  ========  ===================================  ==========
Candidate                                         Now (mW)  Fix at its cause                     Saving
================================================  ========  ===================================  ==========
A clock buffer behind each of 1,900 clock gates       16.4  tree: no buffer under a gate of 8    12 to 16
an engine, each to 5 or 6 flops                             or fewer flops
1,831 clock gates an engine on 502 enable nets        22.1  synthesis: one gate an enable        up to 16,
                                                                                                 overlapping
Top clock tree the same in idle and full load         14.2  RTL: a branch gate for the merge,    about 10,
                                                            dispatch and links                   idle only
Flops behind an open gate that hold their value       12.8  RTL: tighter load enables            up to 12.8
Multiplier operands toggling with the stage off        2.4  RTL: operand isolation               2.4
Updates without a hit still multiplied                 3.1  RTL: clear the stage enables         3.1
SRAM enables without an access                         0    none needed                          0
================================================  ========  ===================================  ==========

No candidate would bring full load near the plan: together they are about
50 mW of 757 mW, most of it in the clock structure, and operand isolation,
the cheapest RTL fix, saves 2.4 mW. No RTL change was made for power. The
planned figure was an estimate from a smaller engine (28,000 cells against
83,500).

Supply drop
===========

The own drop check (``make ir-split``) takes each level at this full load,
the top fed at its five taps per rail on TopMetal2 and each engine fed where
the top's straps reach its pins.

=========  ========  ==========  =====
Level      Load      Worst drop  Share
=========  ========  ==========  =====
tf_top     757.5 mW  1.246%      1.1%
tf_engine  186.0 mW  0.625%      0.5%
=========  ========  ==========  =====

The sum at 1.25 times full load is 2.34% against 2%. The top's worst point
is at engine 0's supply node, where this check draws each engine's power
at one point, which overstates the drop inside the engine columns.

Own figures against sign-off
============================

Sign-off's power check reads the engine at 88.9 mW and the top at 384 mW
over the same window at the typical corner (third whole runs of both
levels), where the own table gives 223.7 mW for engine 0 and 917 mW in all.
The engine's parts compare as follows, in mW at the typical corner.

=============  ==========  ==========  =============  =====
Source         Clock tree  Sequential  Combinational  Macro
=============  ==========  ==========  =============  =====
own table           24.75       65.65         129.25   4.02
sign-off            23.67       38.03          22.19   5.01
=============  ==========  ==========  =============  =====

The clock trees agree, and the difference lies in the logic. The own
figures annotate only the register outputs and the ports from the RTL dump
(12,389 registers an engine) and leave the timer to carry their activity
through the combinational logic, where sign-off annotates every pin from
its run of the final netlist. Propagation through the multipliers' adder
trees, which take most of the engine's logic, is therefore the likely
cause of the factor of 5.8 in combinational power. Runs with every net of
the routed netlists annotated confirmed it later (record
2026-12-25-power-netlist.rst): the engine's combinational power fell to
22.34 mW there.

Not checked
===========

The savings are first-order estimates from the activity of the earlier
layouts and were not tried in a layout. The fast corner was not reported.

==================================================
2026-12-24: scan ports of tf_top in func and mbist
==================================================

Cause and fix
=============

In func and mbist the top's scan ports carry their clk_test budgets of half
a period (20 ns each way), as the sign-off configuration asks. Every path
from a scan input to a chain's first SCD pin, and from a chain's last flop
to a scan output, is then a crossing between clk_test and clk_main or
clk_cfg, and fell under the 6.25 ns crossing bound. With the 20 ns port
delay inside that bound the paths failed by some 17 ns, for example::

    -16.95  g_calib[0].u_calib.data_wire[0] -> scan_out[18]

With ``scan_en`` low the scan inputs reach only deselected SCD pins and each
scan output repeats a functional flop, so neither carries data in these
modes. The func SDC (which mbist sources) now bounds the scan ports by
their own ``set_max_delay 26.25 -ignore_clock_latency``, which is the 20 ns
budget plus one clk_main period on chip, with ``set_false_path -hold`` as for
the other crossings. The bound is named on the ports, so it takes precedence
over the clock-to-clock crossing bound, and no false path removes the
paths. The shift SDC and the engine's SDCs are unchanged: the engine times
its scan ports on clk_main in func and mbist, with no crossing.

Results
=======

The figures before and after are given in the following table.

================================  ===========  ===========
Figure                            before       after
================================  ===========  ===========
Worst scan port slack, func (ns)  -16.95       met
Top WNS at placement (ns)         -16.953      -0.624
Early sign-off, tf_top            DEF refused  PARTIAL, 4 passed
Early sign-off, tf_engine         DEF refused  PARTIAL, 4 passed
================================  ===========  ===========

Before, sign-off could not read a placed DEF at all (the via rule name,
see the engine's record of this round). The remaining -0.62 ns of the top is ``tap_tdo``, launched on the falling
edge by the netlist of 07:49, which predates the rising-edge TDO in the
RTL. The top synthesized from the present RTL has no failing endpoint at
placement.

Report lines of the early run on ``build/layout/tf_top/place.def``::

    PASS  constrained  16 of 16 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 177 s
    PASS  sdc          31 of 31 items passed, 177 s
    figures: exceptions=21 excepted_endpoints=4996 max_delays_ns=52.5

Not run or unchecked
====================

The engines have no timing views yet, so the early run of the top judged
neither the paths through the engines' scan pins nor whether those 16 scan
outputs have a driver. Only the early groups of sign-off were run.

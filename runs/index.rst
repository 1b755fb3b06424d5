==========
Run table
==========

Every run that decided something is listed in the following table, with its
record. Slack is at the slow corner with the functional SDC, 5% OCV and
0.19 ns setup uncertainty, on ideal clocks before the clock tree. Overflow
is the global router's, in tracks. DRC is the router's count after detailed
routing, where a run got that far.

==========  ==========  ==========  ========  =========  =========  ========  =====  ==========  ===================================
Date        Level       Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Cell area   Record
                                                                                     (mm2)
==========  ==========  ==========  ========  =========  =========  ========  =====  ==========  ===================================
2026-12-24  tf_engine   synthesis   -1.52     --         --         --        --     1.536       2026-12-24-first-synthesis.rst
2026-12-24  tf_top      synthesis   +0.05     --         --         --        --     0.813       2026-12-24-first-synthesis.rst
2026-12-24  tf_engine   groute      -0.242    -12.5      --         323       --     1.838       2026-12-24-first-placement.rst
2026-12-24  tf_top      groute      -17.09    --         --         68,400    --     --          2026-12-24-first-placement.rst
2026-12-24  tf_engine   place       -0.065    -0.28      --         --        --     --          2026-12-24-engine-second-placement.rst
2026-12-24  tf_engine   groute      +0.013    --         --         379       --     --          2026-12-24-engine-second-placement.rst
2026-12-24  tf_top      place       +0.058    --         --         --        --     --          2026-12-24-top-second-placement.rst
2026-12-24  tf_top      groute      -0.272    --         --         1,230     --     --          2026-12-24-top-second-placement.rst
2026-12-24  tf_engine   cts         +0.107    0          +0.102     --        --     --          2026-12-24-engine-route.rst
2026-12-24  tf_engine   route       +0.155    0          +0.217     570       0      1.536       2026-12-24-engine-route.rst
==========  ==========  ==========  ========  =========  =========  ========  =====  ==========  ===================================

Synthesis slack is the synthesis tool's own estimate with wires; placement
slack is from the placed database. Hold is not judged before the clock tree.

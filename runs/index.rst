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
2026-12-24  tf_top      route       -0.074    --         +0.146     108       424    1.155       2026-12-24-top-route.rst
2026-12-24  tf_top      route       -0.694    -4.91      +0.126     686       0      1.154       2026-12-24-top-route.rst
2026-12-24  tf_top      route       -0.003    --         +0.229     470       0      --          2026-12-24-top-route.rst
2026-12-24  tf_top      route       +0.050    0          +0.152     --        0      --          2026-12-24-top-route.rst
2026-12-24  tf_top      route       +0.041    0          +0.115     498       0      1.092       2026-12-24-top-route.rst
2026-12-24  tf_engine   place       -0.027    -0.08      --         --        --     1.476       2026-12-24-engine-signoff.rst
2026-12-24  tf_engine   groute      -0.004    -0.004     --         219       --     1.476       2026-12-24-engine-signoff.rst
2026-12-24  tf_engine   cts         -0.044    -0.04      +0.101     --        --     1.582       2026-12-24-engine-signoff.rst
2026-12-24  tf_engine   route       +0.057    0          +0.103     279       0      1.582       2026-12-24-engine-signoff.rst
2026-12-24  tf_top      place       +0.165    0          --         --        --     1.034       2026-12-24-top-route.rst
2026-12-24  tf_top      groute      -0.111    -0.45      --         2,160     --     1.034       2026-12-24-top-route.rst
2026-12-24  tf_top      cts         -0.017    -0.03      +0.101     --        --     1.128       2026-12-24-top-route.rst
2026-12-24  tf_top      route       +0.012    0          +0.119     480       0      1.139       2026-12-24-top-route.rst
2026-12-24  tf_top      route       +0.109    0          +0.116     574       0      1.136       2026-12-24-top-route.rst
2026-12-24  tf_top      place       +0.161    0          --         --        --     1.034       2026-12-24-top-route.rst
2026-12-24  tf_top      groute      +0.289    0          --         857       --     1.034       2026-12-24-top-route.rst
2026-12-24  tf_top      cts         +0.223    0          +0.100     --        --     1.128       2026-12-24-top-route.rst
2026-12-24  tf_top      route       +0.191    0          +0.114     10        0      1.143       2026-12-24-top-route.rst
2026-12-25  tf_engine   place       -0.038     --         --         --        --     --          2026-12-25-closure.rst
2026-12-25  tf_engine   groute      +0.015     --         --         469       --     --          2026-12-25-closure.rst
2026-12-25  tf_engine   cts         +0.101     0          +0.100     --        --     --          2026-12-25-closure.rst
2026-12-25  tf_engine   route       +0.173     0          +0.134     375       0      1.675       2026-12-25-closure.rst
2026-12-25  tf_top      place       +0.157     0          --         --        --     --          2026-12-25-closure.rst
2026-12-25  tf_top      groute      +0.155     0          --         1,053     --     --          2026-12-25-closure.rst
2026-12-25  tf_top      cts         +0.080     0          +0.100     --        --     --          2026-12-25-closure.rst
2026-12-25  tf_top      route       +0.101     0          +0.117     7         0      --          2026-12-25-closure.rst
2026-12-25  tf_top      place       +0.161     0          --         --        --     1.031       2026-12-25-top-drop.rst
2026-12-25  tf_top      groute      +0.038     0          --         249       --     1.031       2026-12-25-top-drop.rst
2026-12-25  tf_top      cts         +0.136     0          +0.100     --        --     1.124       2026-12-25-top-drop.rst
2026-12-25  tf_top      route       +0.209     0          +0.116     2         0      1.142       2026-12-25-top-drop.rst
2026-12-25  tf_engine   place       +0.172    0          --         --        --     --          2026-12-25-capture.rst
2026-12-25  tf_engine   groute      +0.137    0          --         38        --     --          2026-12-25-capture.rst
2026-12-25  tf_engine   cts         +0.148    0          +0.100     --        --     --          2026-12-25-capture.rst
2026-12-25  tf_engine   route       +0.209    0          +0.135     22        0      1.675       2026-12-25-capture.rst
2026-12-25  tf_top      place       -0.602    -          --         --        --     --          2026-12-25-capture.rst
2026-12-25  tf_top      groute      -0.066    -          --         400       --     --          2026-12-25-capture.rst
2026-12-25  tf_top      route       -0.238    -          +0.102     --        0      --          2026-12-25-capture.rst
2026-12-25  tf_top      place       +0.028    0          --         --        --     --          2026-12-25-capture.rst
2026-12-25  tf_top      groute      +0.041    0          --         191       --     --          2026-12-25-capture.rst
2026-12-25  tf_top      cts         +0.228    0          +0.100     --        --     1.128       2026-12-25-capture.rst
2026-12-25  tf_top      route       +0.395    0          +0.116     0         0      1.146       2026-12-25-capture.rst
2026-12-25  tf_engine   route       +0.209    0          +0.135     22        0      1.675       2026-12-25-clean-signoff.rst
2026-12-25  tf_top      route       +0.395    0          +0.116     0         0      1.146       2026-12-25-clean-signoff.rst
2026-12-26  tf_engine   place       +0.172    0          --         --        --     --          2026-12-26-outline.rst
2026-12-26  tf_engine   groute      +0.179    0          --         112       --     --          2026-12-26-outline.rst
2026-12-26  tf_engine   cts         +0.039    0          +0.100     --        --     --          2026-12-26-outline.rst
2026-12-26  tf_engine   route       +0.232    0          +0.135     43        0      1.689       2026-12-26-outline.rst
2026-12-26  tf_top      place       -4.142    -874.9     --         --        --     --          2026-12-26-outline.rst
2026-12-26  tf_top      place       -0.473    -1.51      --         --        --     --          2026-12-26-outline.rst
2026-12-26  tf_top      groute      +0.318    0          --         130       --     --          2026-12-26-outline.rst
2026-12-26  tf_top      groute      -0.346    --         --         361       --     --          2026-12-26-outline.rst
2026-12-26  tf_top      place       +0.149    0          --         --        --     --          2026-12-26-outline.rst
2026-12-26  tf_top      groute      +0.315    0          --         3         --     --          2026-12-26-outline.rst
2026-12-26  tf_top      cts         +0.267    0          +0.100     --        --     --          2026-12-26-outline.rst
2026-12-26  tf_top      route       +0.167    0          +0.103     0         0      1.151       2026-12-26-outline.rst
2026-12-26  tf_top      cts         +0.346    0          +0.099     --        --     --          2026-12-26-margins.rst
2026-12-26  tf_top      route       +0.285    0          +0.109     1         0      1.161       2026-12-26-margins.rst
2026-12-26  tf_top      route       +0.304    0          +0.107     0         0      1.162       2026-12-26-margins.rst
2026-12-26  tf_top      place       +0.045    0          --         --        --     --          2026-12-26-margins.rst
2026-12-26  tf_top      groute      +0.318    0          --         0         --     --          2026-12-26-margins.rst
2026-12-26  tf_top      cts         +0.164    0          +0.100     --        --     --          2026-12-26-margins.rst
2026-12-26  tf_top      route       +0.372    0          +0.103     1         0      1.149       2026-12-26-margins.rst
2026-12-26  tf_top      cts         +0.166    0          +0.100     --        --     --          2026-12-26-margins.rst
2026-12-26  tf_top      route       +0.381    0          +0.103     2         0      1.149       2026-12-26-margins.rst
2026-12-27  tf_top      place       +0.050    0          --         --        --     1.035       2026-12-27-bist.rst
2026-12-27  tf_top      groute      +0.316    0          --         0         --     1.035       2026-12-27-bist.rst
2026-12-27  tf_top      cts         +0.001    0          +0.100     --        --     1.134       2026-12-27-bist.rst
2026-12-27  tf_top      route       +0.222    0          +0.104     1         0      1.147       2026-12-27-bist.rst
==========  ==========  ==========  ========  =========  =========  ========  =====  ==========  ===================================

Synthesis slack is the synthesis tool's own estimate with wires; placement
slack is from the placed database. Hold is not judged before the clock tree.
From the clock tree on, slack is on the propagated tree, and the top's is
the worst of its four repair scenes (functional and shift, slow and fast)
from its fifth route on. Cell area excludes fill. Rows 16 to 19 are the
engine that the engine's first sign-off runs read, and rows 28 to 31 the top
that the top's second sign-off run read. Rows 29 to 36 are the
layouts of the window overlap that the engine's SIGNOFF PASS and the top's
third whole sign-off run read; the engine's cell area is the sign-off's.
Rows 37 to 40 are the top of commit 22f5b5a, with its strip ends joined for
the drop analysis, which the release's whole runs read. Rows 41 to 51 are the layouts of commit 0064365: the engine
with its capture flops over their pins and its hit buffers at the edges,
the top's first run on that engine's views with its old flow, and the top
with the BIST data string removed, its calibration capture flops over their
pins and its calibration SRAM clocks raised. Rows 52 and 53 are the routed
layouts of the clean-checkout ``make signoff`` of commit 79d07bd, with the
DEF files and netlists of rows 44 and 51 bit for bit. Rows 54 to 65 are
release 1.2: the engine at its 62% outline with spare cells, and the top's
runs A, D, F, G and I of its new floorplan by units (record
2026-12-26-outline.rst); rows 57 and 65 are the layouts that the whole
sign-off runs of that record read. Rows 66 to 74 are the top's trials 1 to
4 of record 2026-12-26-margins.rst on the same engine: row 66 is the clock
tree of trials 1 and 2, whose placement and global route are rows 62 and
63, rows 67 and 68 their routes, rows 69 to 72 trial 3 (the layout of the
clean-checkout run of commit cf65a46) and rows 73 and 74 trial 4, whose
placement and global route are those of trial 3. Rows 75 to 78 are the top of
release 1.3, laid out from the RTL of commit 454edd8; the route of commit
5b6ede0, which puts a buffer back at ``rst_test_n``, reads the same.

==================================================
2026-12-24: tf_top strips, channel and link stages
==================================================

The top was taken through floorplan, placement and global route on four
threads, with the engine's abstract from the layout of 2026-12-24 (netlist
of 09:19, 79,408 cells; die 1645.9 x 1799.3 um). Two top netlists were run:
``build/synth/tf_top/synth.v`` of 07:49 (48,024 cells, no link stages), which
fills ``build/layout/tf_top``, and one synthesized at 09:37 from the working
tree into ``build/layout2/synth/tf_top`` (54,079 cells, four register stages
on each engine link), laid out in ``build/layout2/fresh``. Timing is the slow
corner with the func SDC, ideal clocks.

Cause and fix
=============

The first round gave the west strip a fixed 120 um and split the rest of the
top's cell area between the south (20%) and north strips, so the south strip
was 83 um and a third of the top's logic sat in the west strip beside every
net between the north units and E0 and E3. That overflowed 38,300 tracks in
the west strip, 12,100 in the channel between the engine columns and 4,900
in the south strip.

The strips are now sized in the floorplan script from the nets that cross
them and from their own cells at 62%. The count is taken from the netlist:
every net on a pin of E0 or E3 runs along the south strip, and those that do
not end at a south pin, with the nets of the south pins and of the north
engines' scan pins, run down the west strip. Crossing nets may take half of
the tracks that the layer adjustments leave on the layers along the strip,
while Metal2 stays with the strip's own cells:

=================  ====================================================  =========
Strip              Layers along it                                       Nets a um
=================  ====================================================  =========
West, vertical     Metal4 (0.48 um, 85% left), TopMetal1 (3.28 um, 85%)  1.0
South, horizontal  Metal3 (0.42 um, 50% left), Metal5 (0.42 um, 85%)     1.6
=================  ====================================================  =========

The link registers of E0 and E3 (some 30,000 um2 an engine with their hold
gates) run two thirds down the west strip and one third along the south
strip, so these strips get 4% and 3% of the rows, and the north strip the
rest beside the calibration SRAMs. For the 07:49 netlist this gives:

=======  ==========  ========  ===================  ==========  ===========
Strip    Crossing    Width     Cells at 62%         Keep-out    Result
=======  ==========  ========  ===================  ==========  ===========
West     195 nets    195.0 um  61,450 um2 / 3620    10 um       222.2 um
South    183 nets    114.4 um  46,090 um2 / 3534    20 um       147.4 um
North    --          --        93% of 1.536 mm2     20 um       495.2 um
                               and the SRAMs
=======  ==========  ========  ===================  ==========  ===========

The wider strips alone still left 6,200 tracks, 3,700 of them in the 20 um
channel between the engine columns, which is the shortest way from the north
strip to E3 and holds some 55 tracks. Global routing now takes all of the
channel's capacity away, and its nets go round the west strip, which was
sized for them: with 90% taken the overflow was 6,222, with 100% it was 13.
The channel stays at 20.16 um.

The engine links' pipeline registers are found by name (``g_link[k]``) and
ranked by their stage from the engine's pins. Each rank of E0 and E3 goes
into a region at its share of the way from the pins, along the south strip
and up the west strip, and the two engines take separate lanes of these
strips so that their regions never meet. The regions are inclusive, so
repair buffers still fit: exclusive ones left detailed placement 327
sites short. The north engines' links are left to the placer.

Results
=======

The figures are given in the following table.

=========================  ==============  ===============  ===============
Figure                     first round     07:49 netlist    09:37 netlist
=========================  ==============  ===============  ===============
Die (um)                   3532.8 x 4796   3635.0 x 4365    3663.8 x 4440
West / south / north (um)  120 / 83 / 335  222 / 147 / 495  251 / 166 / 552
Cells after repair         58,815          54,687           62,144
Scan flops                 9,572           9,572            11,352
WNS at placement (ns)      -16.953         -0.621           +0.058
WNS at global route (ns)   -17.094         -0.616           -0.272
Overflow (tracks)          68,400          1,118            1,230
Mean scan link (um)        35              26.7             30.1
=========================  ==============  ===============  ===============

The only failing endpoint of the 07:49 netlist at placement is ``tap_tdo``,
launched on the falling edge, which the RTL has since moved to the rising
edge. At global route the 09:37 netlist misses on ``g_calib[3].u_calib``'s
``read_written`` (-0.27 ns) and on link flags of E3 against the link reset
(-0.05 ns). Report lines::

    strips: 195 nets down the west strip (195.0 um), 183 along the south strip (114.4 um)
    outline: core 3534.24 x 4263.84 um, west strip 222.24, south strip 147.42, north strip 495.18
    channel: x 1909.9 to 1930.1 um, y 201.6 to 3820.3 um, 100% of the tracks taken
    links: u_engine0 u_hit_link has 120 registers in 4 stages, towards the engine
    links: u_engine3 rank 2, 95 registers in 121 x 100 um at (111, 1426)

The remaining overflow is Metal2 in the upper west strip (x 0 to 400 um,
y 2200 to 2900 um): the placer fills the west strip with north logic to 43%,
against the 4% planned. The same floorplan with 2% for the west strip
overflowed by 13 tracks on the 07:49 netlist, so the overflow moves by two
orders with small changes and has no margin.

Not run or unchecked
====================

No netlist with link stages has reached ``build/synth`` yet, so the CI flow
still lays out the 07:49 netlist. The 09:37 netlist came from a working
tree with uncommitted RTL of other units. Keeping north logic out of the
west strip was not tried, apart from a partial blockage at 25%, which
halved the link regions' room and stopped global placement.
Clock tree, hold and detailed routing were not run, and the engines have no
timing views, so paths through the engine pins are bounded only by the port
budgets.

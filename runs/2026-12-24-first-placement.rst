===========================================================
2026-12-24: first placement and global route of both levels
===========================================================

Both levels were taken from the synthesized netlists (``build/synth/tf_engine``
with LANES = 2, ``build/synth/tf_top`` with the engine as a black box) through
floorplan, scan swap, placement with stitching and repair, and global route,
on four threads each. The engine's abstract was written from its global-route
database and read by the top. Timing is the slow corner with the func SDC of
each level (5% derates, 0.19 ns setup uncertainty), ideal clocks.

Cause and fix
=============

The first full runs overflowed badly (286,000 tracks in the engine, 569,000
in the top). The scan chains were the cause. The serpentine order compared
locations in database units with a band height in microns, so every row became
its own band and every chain ran as a raster, with a 1.6 mm link at each row
end. That gave 7.3 m of scan wire in the engine (mean link 499 um). With the
band height converted, the engine's chains take 0.36 m (mean link 24 um) and
its overflow falls to 323 tracks. The floorplan check now fails a mean link
above 50 um.

Holding each SRAM's read capture flops in a band at its pins was also tried.
It brings the SRAM to flop path from -0.51 to -0.13 ns, but the capture flops
then lie far from both lanes and the store to lane path falls to -2.43 ns, so
the fence is not in the flow.

Results
=======

The figures of the final run are given in the following table.

======================  =============  =============
Figure                  tf_engine      tf_top
======================  =============  =============
Die (mm)                1.646 x 2.128  3.533 x 4.796
Cells (logic, buffers)  109,089        58,815
                        (98,137,       (51,575,
                        10,278)        6,976)
Scan flops, chains      14,679, 4      9,572, 4
Row utilization         0.652          0.684
WNS at placement (ns)   -0.438         -16.953
TNS at placement (ns)   -32.2          -1,955
Failing endpoints       264            673
WNS at global route     -0.242         -17.094
Overflow (tracks)       323            68,400
======================  =============  =============

The change from the raster chains is given in the following table.

=====================  ==========  ==========  ==========  ==========
Figure                 engine      engine      top         top
                       before      after       before      after
=====================  ==========  ==========  ==========  ==========
WNS place (ns)         -0.557      -0.438      -16.671     -16.953
Overflow (tracks)      285,970     323         569,272     68,400
Mean scan link (um)    499         24          526         35
=====================  ==========  ==========  ==========  ==========

Failing paths
=============

Engine, at placement::

    -0.438  u_store.g_sram[1].u_sram.u_macro -> u_store.g_sram[1].u_sram.rdata[30]
    -0.24   g_lane.u_lane (record unpack into u0/u2, 49 endpoints)
    -0.18   g_lane.u_lane.g_gain, u_manager

The 2P SRAM's clock to output is 5.59 ns at the slow corner, and the scan
capture flop needs 0.36 ns of setup, so 0.1 ns is left for the wire. The
capture flops also feed the lanes, which pulls them off the pins. The RTL
should add a register stage between the store's capture flops and the lane
arithmetic so that the capture flops can stay at the pins.

Top, at placement::

    -11.98  u_merge.select_slot[1] -> u_merge.candidate_entry[45]
    -0.81   u_clk_rst.u_main_reset.stage2 -> u_merge.dup_dx[4] (recovery)
    -0.78   tap_tdo
    -16.95  g_calib[0].u_calib.data_wire[0] -> scan_out[18] (shift path)

The merge unit is spread over both strips, since E0 and E3 send their
segments straight into it from the south strip and the dispatcher drives them
straight from the north strip. Neither direction has the pipeline registers
that the south strip should hold, and the engines are 2.13 mm tall rather than
the 1.02 mm planned, so these nets run 5 to 6 mm. The main reset is
synchronized once at the southwest corner. The scan ports' paths are timed in
func mode against 20 ns clk_test budgets through the 6.25 ns crossing bound,
which the func SDC should leave out.

Pictures
========

The layout and congestion pictures of these runs are ``tf_engine-place1.png``
and ``tf_top-place1.png`` beside this record.

Not run or unchecked
====================

The engine's timing views, the clock tree, hold and detailed routing were not
run. An estimate of static drop with the default activity (428 mW for the
engine) gave 0.2% average and 4.4% worst on VDD, on a run with the same grid;
the worst spot was not traced and the estimate is not the sign-off's.

set activity_source gate
set activity_vcd {tests/cases/power/gate/few.vcd}
set activity_vcd_scope {tf_power_bench/u_bench/dut/u_engine0}
set activity_begin_time 45061033
set activity_end_time 57861033
set activity_window_ns 12800.000
set activity_signals 2
set activity_clock_edges 1774

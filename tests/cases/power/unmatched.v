module tf_engine (clk_main,
    data_in,
    data_out);
 input clk_main;
 input data_in;
 output data_out;

 sg13g2_sdfrbpq_1 \held$_DFF_P_  (.Q(held),
    .CLK(clk_main),
    .D(data_in));
 sg13g2_sdfrbpq_1 \renamed$_DFF_P_  (.Q(data_out),
    .CLK(clk_main),
    .D(held));
endmodule

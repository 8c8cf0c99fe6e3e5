module sync_pair (a,
    b,
    clk,
    ready,
    spare,
    y,
    q);
 input a;
 input b;
 input clk;
 output ready;
 output spare;
 output y;
 output [1:0] q;

 wire _0_;
 wire \u_sync.stage[0] ;
 wire \u_sync.stage[1] ;

 NAND2x1_ASAP7_75t_R _1_ (.A(a),
    .B(b),
    .Y(_0_));
 DFFHQNx1_ASAP7_75t_R \u_sync.flop[0]  (.CLK(clk),
    .D(_0_),
    .QN(\u_sync.stage[0] ));
 DFFHQNx1_ASAP7_75t_R \u_sync.flop[1]  (.CLK(clk),
    .D(\u_sync.stage[0] ),
    .QN(\u_sync.stage[1] ));
 INVx1_ASAP7_75t_R _2_ (.A(\u_sync.stage[0] ),
    .Y(q[0]));
 INVx1_ASAP7_75t_R _3_ (.A(\u_sync.stage[1] ),
    .Y(q[1]));
 BUFx2_ASAP7_75t_R _4_ (.A(_0_),
    .Y(y));
 assign ready = y;
 assign spare = 1'b0;
endmodule

.. ===========================================================================
.. c3_paths.rst : worst setup and hold paths of run C3
.. ===========================================================================

=============================================
Run Record: Worst Paths of Run C3
=============================================

1. Setup at the Slow Corner
===========================

The worst setup path of run C3 in ``func`` at the slow corner, from the
final stage's report (``final_setup.rpt``, whose slack equals sign-off's,
+0.534 ns). Clock buffer lines are left out::

    Startpoint: network.counter_decode[1]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: network.lane_read_data[20]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Corner: slow
    
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_core (rise edge)
                                2.239    2.239   clock network delay (propagated)
                       0.054    0.000    2.239 ^ network.counter_decode[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         8    0.248    1.279    1.236    3.475 v network.counter_decode[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7    0.170    0.777    1.093    4.569 ^ _120713_/Y (sg13g2_inv_2)
         6    0.064    0.216    0.490    5.059 ^ place10790/X (sg13g2_buf_2)
         1    0.005    0.098    0.188    5.247 v _121005_/Y (sg13g2_o21ai_1)
         1    0.087    1.750    1.157    6.403 ^ _121007_/Y (sg13g2_a221oi_1)
         1    0.126    1.840    2.183    8.586 v _121041_/Y (sg13g2_nand3_1)
                       1.841    0.031    8.617 v network.lane_read_data[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                         8.617   data arrival time
    
                                8.333    8.333   clock clk_core (rise edge)
                                1.713   10.046   clock network delay (propagated)
                               -0.250    9.796   clock uncertainty
                                0.038    9.835   clock reconvergence pessimism
                                         9.835 ^ network.lane_read_data[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                               -0.683    9.151   library setup time
                                         9.151   data required time
    ---------------------------------------------------------------------------------
                                         9.151   data required time
                                        -8.617   data arrival time
    ---------------------------------------------------------------------------------
                                         0.534   slack (MET)

The path runs from a stave counter decode register through the read
network's return select to a lane's read data register. Its last two gates
(``sg13g2_a221oi_1`` and ``sg13g2_nand3_1``) drive long wires with slews of
1.75 and 1.84 ns, under the slow corner's limit of 2.507 ns.

2. Hold at the Fast Corner
==========================

The worst hold path of run C3, in ``shift`` at the fast corner, from
sign-off's report (``timing/shift/fast_1p32V_m40C/hold.rpt``). Clock buffer
lines are left out::

    Startpoint: scan_in[6] (input port clocked by clk_core)
    Endpoint: sequencer_unit.product_low[13]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   23.5229    0.0254    0.0137    0.0137 ^ clk_core (in)
         1   19.2374    0.0573    0.0849    0.6174 ^ g_lane[0].lane_unit.lane_gate.gate_cell/GCLK (sg13g2_slgcp_1)
                        0.0226    0.0016    0.8472 ^ g_lane[0].lane_unit.beam_i[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.8472 v input external delay
         1    3.9868    0.0116    0.0018    0.8490 v scan_in[6] (in)
         1   54.5547    0.0637    0.0769    0.9259 v input12634/X (sg13g2_buf_2)
         1  113.0449    0.0349    0.0815    1.0075 v wire12883/X (sg13g2_buf_8)
                        0.0860    0.0371    1.0445 v sequencer_unit.product_low[13]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            1.0445   data arrival time
    
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         1   23.5229    0.0254    0.0152    0.0152 ^ clk_core (in)
                        0.0253    0.0040    1.0675 ^ sequencer_unit.product_low[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1175   clock uncertainty
                                  0.0000    1.1175   clock reconvergence pessimism
                                 -0.1049    1.0127   library hold time
                                            1.0127   data required time
    -------------------------------------------------------------------------------------
                                            1.0127   data required time
                                           -1.0445   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0319   slack (MET)

In ``func`` the worst hold slack at the fast corner is +0.059 ns.

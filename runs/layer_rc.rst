Layer RC fitted to the sign-off extraction
==========================================

The clean rebuild of commit 1415686 read -1.16 ns of setup at slow/func on
sign-off's parasitics of its routed base, before the timing ECO, while the
tree stage had balanced its branches and met timing on its own estimates.
The branch means at the tree stage were up to 0.63 ns later than sign-off's
on the S2 side, so the balancing padded S1 to match a trunk that was not
as late as it seemed.

Fit
---

``scripts/rc_nets.tcl`` wrote, for every routed net of that base, sign-off's
extracted wire capacitance and resistance (typical SPEF, nominal RC) beside
its length on each routing layer and its cuts. ``scripts/rc_fit.py`` fitted
capacitance and resistance per micron of each layer by least squares over
the 21,181 nets of 20 um or more without Metal1, with 20 ohm a cut as
sign-off sets::

  layer       length um   C fF/um  platform  ratio  R ohm/um  platform  ratio
  Metal2         533161    0.1378    0.1691   0.81    0.4390    2.5352   0.17
  Metal3        1011988    0.1430    0.1828   0.78    0.4433    1.5433   0.29
  Metal4         573957    0.1660    0.1665   1.00    0.4377    0.6314   0.69
  Metal5         793344    0.1840    0.0857   2.15    0.4403    0.6841   0.64
  rc_fit: capacitance of the fit over the extraction, median 0.938, 10% 0.759, 90% 1.221
  rc_fit: resistance of the fit over the extraction, median 0.990, 10% 0.961, 90% 1.010

Every routing layer has about 0.44 ohm/um, a fifth to two thirds of the
platform's values, and Metal5, which carries the clock trunk, has twice the
platform's capacitance. The platform also gives each cut 2 ohm against
sign-off's 20. ``flow/layer_rc.tcl`` sets the fitted values for every stage
and report, scaled as sign-off scales its extraction (capacitance 1.12 at
slow and 0.88 at fast), placement wires on the mean of Metal2 to Metal5 and
clock wires on Metal4 and Metal5.

Before and after
----------------

``scripts/correlation.tcl`` times a stage's database as the flow does
(placement parasitics at placement and after the tree, global routes after
global routing; ideal clocks before the tree) and writes the setup slack at
slow and the hold slack at fast of every endpoint, and the mean clock
arrival of each branch of ``clk``. ``scripts/correlation.py`` compares the
worst 20 setup and hold endpoints at sign-off, and every branch, with the
stages. Sign-off's figures are those of its extraction of the routed base
before the timing ECO, read in the same way. Each cell gives the stage's
difference from sign-off, the mean over the rows and the largest.

Before is the clean rebuild of commit 1415686, with the platform's RC.
After is the clean rebuild of commit 95ff43c, with the fitted RC, the
shared trunk and the lane registers held in their spines (run K3, record
Shared clock trunk, read the same within 0.06 ns).

================================ ================ ================ ================
figure, stage minus sign-off     placement        tree             global route
================================ ================ ================ ================
worst 20 setup, before           +0.38 / +2.20 ns +0.59 / +2.42 ns -0.27 / +1.07 ns
worst 20 setup, after            +1.10 / +1.20 ns +0.99 / +1.06 ns +0.17 / +0.34 ns
worst 20 hold, before            +0.05 / +0.60 ns +0.17 / +0.51 ns +0.09 / +0.18 ns
worst 20 hold, after             +0.02 / -0.28 ns +0.06 / +0.13 ns +0.04 / +0.07 ns
branch means, before                              +0.29 / +0.63 ns -0.09 / -0.24 ns
branch means, after                               -0.02 / -0.10 ns +0.15 / +0.27 ns
================================ ================ ================ ================

The tree stage now reads the branch means within 0.10 ns of sign-off, so
it balances the branches itself: the timing ECO dropped 25 balance buffers
on the rebuild of 95ff43c, against 101 on the rebuild of 1415686. The
routed base of 95ff43c read +0.252 ns of setup and +0.042 ns of hold
before the timing ECO, against -1.161 and +0.030 ns before. The aim of
about 0.1 ns is met on the branch means at the tree stage and on the hold
endpoints, and missed on the worst setup endpoints before global routing,
for the cause below.

The worst setup paths after the change are the twiddle 3 multiplies in
the east of S1 (record Worst paths at their cause). Placement and the tree
stage read them about 1 ns better than sign-off, and global routing
0.17 ns better. The path to ``u_fft.u_twiddle3.partial_im[9]`` shows the
cause::

  figure                                   tree stage  sign-off
  cosine_negative/Q, load                  0.058 pF    0.179 pF
  cosine_negative/Q, delay                 0.583 ns    1.109 ns
  fanout18255/X, load                      0.141 pF    0.257 pF
  launch clock at cosine_negative/CLK      2.345 ns    2.564 ns
  capture clock at partial_im[9]/CLK       2.077 ns    2.129 ns
  slack                                    +1.266 ns   +0.252 ns

The sign register's output net, which reaches both halves of the
multiply, reads three times the capacitance once routed. The stages before
global routing estimate a net as its Steiner tree, which does not see the
detours that the routes around the macros take, and a single net of that
kind costs 0.5 ns here. The rest is 0.17 ns of skew on this register pair.
Global routing, where the flow repairs timing last before the ECO, is
within 0.17 ns on average and 0.34 ns at most on these paths.

The tables in full are written by::

  python3 scripts/correlation.py SIGNOFF.csv place=PLACE.csv tree=CTS.csv groute=GRT.csv

Before, the clean rebuild of commit 1415686 (placement has ideal clocks,
so it has no branch means)::

  worst 20 setup endpoints at sign-off (ns)
  endpoint                                                      sign-off     place      tree    groute
  u_accumulator.u_lane0.power[17]$_DFF_P_/D                       -1.161     0.616     1.259    -0.942
  u_accumulator.u_lane0.power[6]$_DFF_P_/D                        -0.990         -    -1.081    -0.940
  u_accumulator.u_lane0.power[14]$_DFF_P_/D                       -0.893     1.302    -0.507    -1.209
  u_accumulator.u_lane0.power[8]$_DFF_P_/D                        -0.892         -    -0.917    -0.909
  u_accumulator.u_lane0.power[7]$_DFF_P_/D                        -0.768         -    -0.906    -0.860
  u_accumulator.u_lane0.power[13]$_DFF_P_/D                       -0.743     0.823     1.514    -0.751
  u_accumulator.u_lane0.power[28]$_DFF_P_/D                       -0.313    -0.823     0.061    -1.057
  u_accumulator.u_lane0.power[22]$_DFF_P_/D                       -0.283    -0.535     0.001    -0.911
  u_accumulator.u_lane0.power[21]$_DFF_P_/D                       -0.270    -0.226     0.020    -0.859
  u_accumulator.u_lane0.power[29]$_DFF_P_/D                       -0.264    -0.790     0.098    -0.999
  u_accumulator.u_lane0.power[26]$_DFF_P_/D                       -0.255    -0.861     0.006    -1.156
  u_accumulator.u_lane0.power[23]$_DFF_P_/D                       -0.225    -0.466     0.042    -0.930
  u_accumulator.u_lane2.power[18]$_DFF_P_/D                       -0.207     1.659     1.214     0.860
  u_accumulator.u_lane0.power[20]$_DFF_P_/D                       -0.201    -0.204     0.042    -0.769
  u_accumulator.u_lane0.power[27]$_DFF_P_/D                       -0.170    -0.810     0.104    -0.710
  u_accumulator.u_lane0.power[15]$_DFF_P_/D                       -0.082     1.178     1.830    -0.271
  u_accumulator.u_lane0.power[24]$_DFF_P_/D                       -0.068    -0.773     0.128    -0.727
  u_accumulator.u_lane0.power[25]$_DFF_P_/D                       -0.023    -0.615     0.269    -0.524
  u_accumulator.u_lane2.power[24]$_DFF_P_/D                        0.095     1.097     0.649     0.420
  u_accumulator.u_lane2.power[23]$_DFF_P_/D                        0.307     1.054     0.601     0.407
  difference from sign-off, mean and largest                             +0.38/+2.20 +0.59/+2.42 -0.27/+1.07

  worst 20 hold endpoints at sign-off (ns)
  endpoint                                                      sign-off     place      tree    groute
  u_fft.u_butterfly.input_re[1][9]$_DFF_P_/SCD                    -0.042     0.511     0.374     0.062
  u_fft.u_crossbar.bank_write_data[64]$_DFF_P_/SCD                -0.021     0.574     0.486     0.082
  u_fft.u_twiddle1.partial_im[20]$_DFF_P_/SCD                      0.011     0.352     0.280     0.168
  u_fft.u_work_bank0.u_macro/B_DIN[9]                              0.035    -0.181     0.102     0.101
  u_fft.u_crossbar.bank_write_data[53]$_DFF_P_/SCD                 0.043     0.191     0.320     0.119
  u_capture.u_capture_bank0.u_macro/A_DIN[30]                      0.043     0.027     0.106     0.112
  u_fft.u_work_bank0.u_macro/B_DIN[13]                             0.043    -0.130     0.145     0.144
  u_accumulator.tag_first$_DFFE_PN0P_/D                            0.045     0.256     0.106     0.216
  u_accumulator.u_lane3.magnitude_imag[8]$_DFF_P_/SCD              0.045     0.188     0.185     0.101
  u_fft.u_work_bank0.u_macro/B_DIN[10]                             0.046    -0.161     0.126     0.111
  u_fft.u_work_bank0.u_macro/B_DIN[14]                             0.048    -0.172     0.122     0.103
  u_fft.u_work_bank0.u_macro/B_DIN[12]                             0.049    -0.170     0.119     0.104
  u_fft.u_work_bank3.u_macro/B_DIN[23]                             0.049    -0.176     0.170     0.111
  u_fft.u_butterfly.leg0_out[19]$_DFF_P_/SCD                       0.051     0.232     0.092     0.105
  u_fft.u_crossbar.bank_write_data[50]$_DFF_P_/SCD                 0.052     0.256     0.252     0.107
  u_fft.u_work_bank0.u_macro/B_DIN[5]                              0.054    -0.170     0.114     0.116
  u_capture.u_capture_bank0.u_macro/A_DIN[29]                      0.055     0.039     0.112     0.115
  u_capture.u_capture_bank1.u_macro/A_DIN[30]                      0.056     0.107     0.188     0.158
  u_fft.u_work_bank3.u_macro/B_DIN[22]                             0.056    -0.176     0.179     0.118
  u_fft.u_crossbar.capture_transport[14]$_DFF_P_/D                 0.057     0.434     0.508     0.234
  difference from sign-off, mean and largest                             +0.05/+0.60 +0.17/+0.51 +0.09/+0.18

  mean clock arrival of each branch at slow (ns)
  endpoint                                                      sign-off     place      tree    groute
  clk_s1_registers19399/A                                          2.546         -     2.814     2.439
  clk_s2_east_registers19400/A                                     2.310         -     2.751     2.199
  u_accumulator.u_bank_gate0.u_gate/CLK                            2.022         -     2.470     2.056
  u_accumulator.u_bank_gate1.u_gate/CLK                            2.007         -     2.436     2.006
  u_accumulator.u_bank_gate2.u_gate/CLK                            2.003         -     2.446     2.037
  u_accumulator.u_bank_gate3.u_gate/CLK                            1.968         -     2.441     1.919
  u_accumulator.u_data_gate0.u_gate/CLK                            2.298         -     2.735     2.314
  u_accumulator.u_data_gate1.u_gate/CLK                            2.290         -     2.692     2.295
  u_accumulator.u_data_gate2.u_gate/CLK                            2.300         -     2.724     2.322
  u_accumulator.u_data_gate3.u_gate/CLK                            2.279         -     2.733     2.223
  u_accumulator.u_lane_gate.u_gate/CLK                             2.419         -     2.725     2.414
  u_accumulator.u_lane_gate.u_gate_s1/CLK                          2.750         -     2.763     2.574
  u_accumulator.u_lane_gate.u_gate_s2_west/CLK                     2.301         -     2.704     2.088
  u_capture.u_capture_bank_gate.u_gate/CLK                         2.075         -     2.397     1.890
  u_capture.u_capture_gate.u_gate/CLK                              2.401         -     2.687     2.168
  u_capture.u_capture_gate.u_gate_s1/CLK                           2.303         -     2.722     2.255
  u_capture.u_capture_gate.u_gate_s2_east/CLK                      2.286         -     2.732     2.171
  u_fft.u_butterfly_gate.u_gate/CLK                                2.952         -     2.904     2.772
  u_fft.u_control_gate.u_gate/CLK                                  2.774         -     2.798     2.704
  u_fft.u_control_gate.u_gate_s2_east/CLK                          2.374         -     2.795     2.401
  u_fft.u_control_gate.u_gate_s2_west/CLK                          2.298         -     2.694     2.109
  u_fft.u_crossbar_gate.u_gate/CLK                                 2.822         -     2.780     2.692
  u_fft.u_crossbar_gate.u_gate_s2_west/CLK                         2.461         -     2.785     2.224
  u_fft.u_table_gate.u_gate/CLK                                    2.453         -     2.443     2.398
  u_fft.u_twiddle1_gate.u_gate/CLK                                 2.764         -     2.741     2.607
  u_fft.u_twiddle2_gate.u_gate/CLK                                 2.785         -     2.776     2.666
  u_fft.u_twiddle3_gate.u_gate/CLK                                 2.593         -     2.775     2.462
  u_fft.u_work_gate.u_gate/CLK                                     2.589         -     2.478     2.428
  u_peak_search.u_peak_gate.u_gate/CLK                             2.061         -     2.654     1.988
  u_spectrum_output.u_stream_gate.u_gate/CLK                       2.080         -     2.708     2.007
  difference from sign-off, mean and largest                                     - +0.29/+0.63 -0.09/-0.24

After, the clean rebuild of commit 95ff43c::

  worst 20 setup endpoints at sign-off (ns)
  endpoint                                                      sign-off     place      tree    groute
  u_fft.u_twiddle3.partial_im[9]$_DFF_P_/D                         0.252     1.383     1.266     0.456
  u_fft.u_twiddle3.partial_re[10]$_DFF_P_/D                        0.263     1.430     1.320     0.459
  u_fft.u_twiddle3.partial_im[10]$_DFF_P_/D                        0.279     1.407     1.294     0.400
  u_fft.u_twiddle3.partial_re[9]$_DFF_P_/D                         0.327     1.485     1.367     0.546
  u_fft.u_twiddle3.partial_re[5]$_DFF_P_/D                         0.346     1.419     1.300     0.426
  u_fft.u_twiddle3.partial_im[42]$_DFF_P_/D                        0.386     1.502     1.410     0.609
  u_fft.u_twiddle3.partial_re[43]$_DFF_P_/D                        0.389     1.534     1.424     0.568
  u_fft.u_twiddle3.partial_im[7]$_DFF_P_/D                         0.395     1.507     1.388     0.521
  u_fft.u_twiddle3.partial_im[43]$_DFF_P_/D                        0.409     1.521     1.443     0.571
  u_fft.u_twiddle3.partial_re[13]$_DFF_P_/D                        0.418     1.414     1.308     0.504
  u_fft.u_twiddle3.partial_re[38]$_DFF_P_/D                        0.429     1.520     1.408     0.546
  u_fft.u_twiddle3.partial_im[8]$_DFF_P_/D                         0.444     1.495     1.379     0.560
  u_fft.u_twiddle3.partial_im[52]$_DFF_P_/D                        0.474     1.678     1.535     0.811
  u_fft.u_twiddle3.partial_im[40]$_DFF_P_/D                        0.490     1.600     1.483     0.617
  u_fft.u_twiddle3.partial_re[8]$_DFF_P_/D                         0.495     1.581     1.467     0.621
  u_fft.u_twiddle3.partial_re[42]$_DFF_P_/D                        0.507     1.654     1.543     0.717
  u_fft.u_twiddle3.partial_im[13]$_DFF_P_/D                        0.534     1.436     1.327     0.837
  u_fft.u_twiddle3.partial_re[7]$_DFF_P_/D                         0.541     1.708     1.587     0.690
  u_fft.u_twiddle3.partial_im[6]$_DFF_P_/D                         0.547     1.636     1.518     0.698
  u_fft.u_twiddle3.partial_re[46]$_DFF_P_/D                        0.551     1.591     1.498     0.637
  difference from sign-off, mean and largest                             +1.10/+1.20 +0.99/+1.06 +0.17/+0.34

  worst 20 hold endpoints at sign-off (ns)
  endpoint                                                      sign-off     place      tree    groute
  u_capture.u_capture_bank2.u_macro/A_DIN[22]                      0.042    -0.011     0.105     0.111
  u_capture.u_capture_bank0.u_macro/A_DIN[22]                      0.043    -0.009     0.107     0.114
  u_capture.u_capture_bank3.u_macro/A_DIN[22]                      0.047    -0.017     0.100     0.114
  u_capture.u_capture_bank2.u_macro/A_DIN[29]                      0.057     0.089     0.189     0.098
  u_capture.u_capture_bank0.u_macro/A_DIN[29]                      0.059     0.097     0.191     0.100
  u_capture.u_capture_bank2.u_macro/A_DIN[25]                      0.062     0.006     0.116     0.109
  u_fft.u_twiddle3.fold_flags[0][7]$_DFF_P_/D                      0.073     0.191     0.174     0.144
  u_fft.u_twiddle3.table_data[18]$_DFF_P_/SCD                      0.077     0.192     0.177     0.135
  u_capture.u_capture_bank1.u_macro/A_DIN[22]                      0.078    -0.000     0.118     0.127
  u_capture.u_capture_bank2.u_macro/A_DIN[27]                      0.079    -0.003     0.107     0.095
  u_capture.u_capture_bank3.u_macro/A_ADDR[8]                      0.083     0.006     0.107     0.106
  u_fft.u_control.input_shift[2]$_DFFE_PN0P_/SCD                   0.083     0.179     0.112     0.102
  u_fft.u_twiddle3.fold_flags[0][11]$_DFF_P_/D                     0.084     0.193     0.180     0.150
  u_accumulator.bank_data0[17]$_DFF_P_/SCD                         0.086     0.191     0.110     0.099
  u_fft.u_twiddle3.fold_flags[0][9]$_DFF_P_/D                      0.090     0.216     0.200     0.159
  u_fft.u_twiddle2.partial_im[7]$_DFF_P_/SCD                       0.090     0.188     0.113     0.102
  u_fft.u_work_bank2.u_macro/B_DIN[2]                              0.091    -0.190     0.115     0.117
  u_fft.u_butterfly.input_im[2][13]$_DFF_P_/SCD                    0.091     0.176     0.110     0.103
  u_fft.u_twiddle3.table_pin_address[1]$_DFF_P_/SCD                0.092     0.184     0.117     0.102
  u_accumulator.bank_data3[19]$_DFF_P_/SCD                         0.092     0.187     0.111     0.102
  difference from sign-off, mean and largest                             +0.02/-0.28 +0.06/+0.13 +0.04/+0.07

  mean clock arrival of each branch at slow (ns)
  endpoint                                                      sign-off     place      tree    groute
  clk_s1_registers18392/A                                          2.398         -     2.321     2.477
  clk_s2_east_registers18394/A                                     2.297         -     2.308     2.477
  clk_s2_west_registers18393/A                                     2.333         -     2.365     2.568
  u_accumulator.u_bank_gate0.u_gate/CLK                            2.036         -     2.039     2.188
  u_accumulator.u_bank_gate1.u_gate/CLK                            2.030         -     2.039     2.187
  u_accumulator.u_bank_gate2.u_gate/CLK                            2.042         -     2.028     2.202
  u_accumulator.u_bank_gate3.u_gate/CLK                            2.106         -     2.077     2.255
  u_accumulator.u_data_gate0.u_gate/CLK                            2.388         -     2.407     2.587
  u_accumulator.u_data_gate0.u_gate_s2_west/CLK                    2.322         -     2.382     2.562
  u_accumulator.u_data_gate1.u_gate/CLK                            2.388         -     2.382     2.591
  u_accumulator.u_data_gate2.u_gate/CLK                            2.418         -     2.420     2.578
  u_accumulator.u_data_gate3.u_gate/CLK                            2.375         -     2.346     2.543
  u_accumulator.u_lane_gate.u_gate/CLK                             2.270         -     2.309     2.472
  u_accumulator.u_lane_gate.u_gate_s1_east/CLK                     2.431         -     2.372     2.549
  u_accumulator.u_lane_gate.u_gate_s1_west/CLK                     2.415         -     2.361     2.519
  u_capture.u_capture_bank_gate.u_gate/CLK                         1.943         -     1.997     2.146
  u_capture.u_capture_gate.u_gate/CLK                              2.265         -     2.361     2.517
  u_capture.u_capture_gate.u_gate_s2_east/CLK                      2.311         -     2.314     2.476
  u_fft.u_butterfly_gate.u_gate/CLK                                2.409         -     2.365     2.541
  u_fft.u_butterfly_gate.u_gate_s1_east/CLK                        2.458         -     2.392     2.561
  u_fft.u_control_gate.u_gate/CLK                                  2.423         -     2.343     2.545
  u_fft.u_control_gate.u_gate_s2_east/CLK                          2.360         -     2.367     2.544
  u_fft.u_control_gate.u_gate_s2_west/CLK                          2.339         -     2.379     2.573
  u_fft.u_crossbar_gate.u_gate/CLK                                 2.305         -     2.322     2.482
  u_fft.u_crossbar_gate.u_gate_s1_east/CLK                         2.394         -     2.357     2.500
  u_fft.u_crossbar_gate.u_gate_s2_west/CLK                         2.272         -     2.349     2.539
  u_fft.u_table_gate.u_gate/CLK                                    2.073         -     2.009     2.165
  u_fft.u_table_gate.u_gate_s1_east/CLK                            2.171         -     2.073     2.240
  u_fft.u_twiddle1_gate.u_gate/CLK                                 2.484         -     2.402     2.566
  u_fft.u_twiddle1_gate.u_gate_s1_west/CLK                         2.427         -     2.379     2.534
  u_fft.u_twiddle2_gate.u_gate/CLK                                 2.378         -     2.336     2.499
  u_fft.u_twiddle2_gate.u_gate_s1_east/CLK                         2.482         -     2.420     2.561
  u_fft.u_twiddle3_gate.u_gate/CLK                                 2.414         -     2.323     2.494
  u_fft.u_twiddle3_gate.u_gate_s1_west/CLK                         2.527         -     2.442     2.605
  u_fft.u_work_gate.u_gate/CLK                                     2.093         -     2.026     2.173
  u_fft.u_work_gate.u_gate_s1_west/CLK                             2.113         -     2.058     2.214
  u_peak_search.u_peak_gate.u_gate/CLK                             2.371         -     2.379     2.546
  u_spectrum_output.u_stream_gate.u_gate/CLK                       2.349         -     2.333     2.511
  difference from sign-off, mean and largest                                     - -0.02/-0.10 +0.15/+0.27

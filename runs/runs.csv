run,fit_mults,stage,func_wns_ns,func_tns_ns,shift_slack_ns,bist_wns_ns,bist_tns_ns,hold_slack_ns,overflow,drc,area_um2
first synthesis,4,synthesis,-,-,-,-,-,-,-,-,909000
first placement,4,placement,-3.330,-373.0,+2.823,-3.330,-373.0,-,0.0999,-,2249771
placement at 3,3,placement,-3.305,-65.2,+3.070,-3.305,-65.2,-0.718,0.0998,-,2164314
placement at 3 retimed,3,placement,-0.027,-0.1,+3.070,-0.027,-0.1,-0.718,0.0998,-,2164314
final synthesis,3,synthesis,-,-,-,-,-,-,-,-,850000
final ci-place,3,global placement,-1.308,-24.0,+2.954,-1.308,-24.0,-0.713,0.0999,-,-
final placement,3,placement,-0.075,-0.2,+2.974,-0.075,-0.2,-0.720,0.0999,-,2166381
clock tree,3,clock tree,-1.435,-13.6,-0.891,-1.435,-13.6,+0.017,-,-,2257870
global route 5 iterations,3,global route,-,-,-,-,-,-,4636,-,-
placement with scan chains,3,placement,-0.187,-,+2.903,-0.187,-,-0.677,-,-,-
channels kept clear (global route check),3,global route,-,-,-,-,-,-,440 at 5 iterations; 0 at 30,-,-
clock tree with gates moved,3,clock tree,-0.290,-1.2,+2.325,-0.290,-1.2,+0.031,-,-,2263925
global route,3,global route,-1.006,-293.8,-,-,-,-0.291,0,-,-
detailed route and antennas (extracted),3,detailed route,-1.738,-26.7,-,-,-,-0.173,0,0,-
routed repair (extracted),3,eco,-0.044,-0.0,-,-,-,+0.016,0,0,-
second pass: clock tree,3,clock tree,-0.597,-2.3,-,-,-,+0.010,-,-,-
second pass: global route before repair,3,global route,-2.285,-304.7,-,-,-,-0.204,0,-,-
second pass: global route after repair,3,global route,-0.555,-12.9,-,-,-,-0.039,0,-,-
second pass: detailed route (extracted slow RC),3,detailed route,-1.901,-21.5,-,-,-,-0.038,0,0,-
second pass: routed repair (extracted slow RC),3,eco,-0.690,-9.0,-,-,-,-0.092,0,0,-
third pass (make signoff): clock tree,3,clock tree,-0.597,-2.3,-,-,-,+0.008,-,-,-
third pass (make signoff): global route before repair,3,global route,-2.224,-301.1,-,-,-,-0.219,0,-,-
third pass (make signoff): global route after repair,3,global route,-0.698,-12.3,-,-,-,-0.042,0,-,-
third run (sign-off of the make signoff layout),3,sign-off,-0.594,-8.7,-0.020,-0.594,-8.7,+0.046,-,0,2268053
fourth run (make signoff --record at ba75023),3,sign-off,-0.594,-8.7,-0.020,-0.594,-8.7,+0.046,-,0,2268053
fourth pass trial: second routed repair (ECO_SIZE=1; not signed off),3,routed repair,-0.206,-0.4,-0.020,-0.206,-0.4,+0.045,-,-,-
fifth run (make signoff --record at 032a914),3,sign-off,-0.206,-0.3,-0.020,-0.206,-0.3,+0.045,-,0,2268133
closure trial (scripts of dcb20b4): global route after repair,3,global route,-0.261,-3.0,-,-,-,-0.025,0,-,-
closure trial (scripts of dcb20b4): 6_final extracted,3,extraction,-0.224,-1.9,-,-,-,-0.224,-,-,-
closure trial (scripts of dcb20b4): 6_eco2 extracted,3,routed repair,-1.441,-3.1,-,-,-,-0.233,-,-,-
electrical trial on the fifth run's netlist (not routed): placement with pad macro and port buffers,3,placement,-0.104,-0.2,-,-0.104,-0.2,-,-,-,2191046
electrical trial on the fifth run's netlist (not routed): clock tree with leaves for the forwarded ports,3,clock tree,-0.612,-2.1,-0.546,-0.612,-2.1,-0.000,-,-,2264447
electrical trial on the fifth run's netlist (not routed): global route after repair,3,global route,-0.553,-20.2,-,-,-,+0.011,0,-,-
closure trial with the platform's wire values: 6_final extracted,3,extraction,-0.782,-29.2,-,-,-,-0.265,-,-,-
closure trial with fitted wire and via values: 6_final extracted,3,extraction,-2.350,-17.7,-,-,-,-0.172,-,-,-
closure trial with fitted wire and via values: 6_eco extracted,3,routed repair,-2.269,-9.1,-,-,-,-0.169,-,-,-
run of 6f7d601 (clean clone; stopped after global route): clock tree,3,clock tree,-1.431,-10.2,-1.032,-1.431,-10.2,+0.024,-,-,-
run of 6f7d601 (clean clone; stopped after global route): global route after repair,3,global route,-0.268,-2.5,-,-,-,-0.030,0,-,-
hold at the capturing pins on the closure trial's layout: 6_eco extracted,3,routed repair,-0.227,-1.2,-,-,-,-0.228,-,-,-
hold at the capturing pins on the closure trial's layout: 6_eco2 extracted,3,routed repair,-0.169,-0.5,-,-,-,+0.025,-,-,-
trial of 234cac1 (8 threads): clock tree,3,clock tree,-0.560,-2.6,+0.870,-0.560,-2.6,+0.001,-,-,-
trial of 234cac1 (8 threads): global route after repair,3,global route,-0.232,-0.7,-,-,-,-0.082,0,-,-
trial of 2a09403 without the irq chain and clock split (4 threads): clock tree,3,clock tree,-0.123,-0.3,+0.870,-0.123,-0.3,+0.001,-,-,-
trial of 2a09403 without the irq chain and clock split (4 threads): global route after repair,3,global route,-0.139,-0.3,-,-,-,-0.094,0,-,-
run of 2a09403 (clean clone; stopped after global route): global route after repair,3,global route,-0.224,-0.5,-,-,-,+0.020,0,-,-
sixth run (8396001 resumed at 9260c38): global route after repair,3,global route,-0.232,-0.7,-,-,-,-0.082,0,-,-
sixth run (8396001 resumed at 9260c38): 6_final extracted,3,extraction,-0.408,-4.1,-,-,-,-0.215,-,-,-
sixth run (8396001 resumed at 9260c38): 6_eco extracted,3,routed repair,-0.530,-5.8,-,-,-,-0.032,-,-,-
sixth run (8396001 resumed at 9260c38): 6_eco2 extracted,3,routed repair,-0.122,-0.3,-,-,-,+0.032,-,-,-
sixth run (make signoff --record at 8396001; resumed at 9260c38),3,sign-off,-0.122,-0.3,+1.100,-0.122,-0.3,-0.124,-,0,1198342
seventh run (make signoff --record at d6a948b): 5_grt,3,global route,-0.224,-0.3,-,-,-,+0.004,-,-,-
seventh run (make signoff --record at d6a948b): 6_final extracted,3,extraction,-1.099,-71.0,-,-,-,-0.274,-,-,-
seventh run (make signoff --record at d6a948b): 6_eco extracted,3,routed repair,-7.418,-152.8,-,-,-,-0.240,-,-,-
seventh run (make signoff --record at d6a948b): 6_eco2 extracted,3,routed repair,+0.011,0.0,-,-,-,-0.002,-,-,-
seventh run (make signoff --record at d6a948b),3,sign-off,+0.011,0.0,+0.562,+0.011,0.0,-0.002,-,0,1215116
eighth run (make signoff --record at 97b9dc6): 5_grt,3,global route,-0.224,-0.3,-,-,-,+0.004,-,-,-
eighth run (make signoff --record at 97b9dc6): 6_final extracted,3,extraction,-1.099,-71.0,-,-,-,-0.274,-,-,-
eighth run (make signoff --record at 97b9dc6): 6_eco extracted,3,routed repair,-7.418,-152.8,-,-,-,-0.240,-,-,-
eighth run (make signoff --record at 97b9dc6): 6_eco2 extracted,3,routed repair,+0.011,0.0,-,-,-,-0.002,-,-,-
eighth run (make signoff --record at 97b9dc6): 6_eco3 extracted,3,routed repair,+0.011,0.0,-,-,-,+0.030,-,-,-
eighth run (make signoff --record at 97b9dc6),3,sign-off,+0.011,0.0,+0.557,+0.011,0.0,+0.030,-,0,1216134
clock slew trial (a buffer beside each far clock pin at the tree; not kept): 5_grt,3,global route,-1.975,-2.9,-,-,-,-0.154,0,-,-
clock slew trial (clock-pin buffers at global route; 79501ee on the seventh run's tree): 5_grt,3,global route,+0.340,0.0,-,-,-,-0.029,0,-,-
ninth run (make signoff --record at 6a939c7): 5_grt,3,global route,-0.225,-0.5,-,-,-,-0.023,-,-,-
ninth run (make signoff --record at 6a939c7): 6_final extracted,3,extraction,-1.455,-99.9,-,-,-,-0.219,-,-,-
ninth run (make signoff --record at 6a939c7): 6_eco extracted,3,routed repair,-0.395,-4.5,-,-,-,-0.114,-,-,-
ninth run (make signoff --record at 6a939c7): 6_eco2 extracted,3,routed repair,-0.002,0.0,-,-,-,+0.031,-,-,-
ninth run (make signoff --record at 6a939c7): 6_eco3 extracted,3,routed repair,+0.004,0.0,-,-,-,+0.031,-,-,-
trial of the rebuilt tree (RTL of 724cc07 and flow of this commit): 4_cts_tree skew 0.801 ns,3,clock tree,-,-,-,-,-,-,-,-,-
trial of the rebuilt tree (RTL of 724cc07 and flow of this commit): 4_cts,3,clock tree,-0.015,-0.0,+0.694,-,-,+0.011,-,-,2314695
trial of the rebuilt tree (RTL of 724cc07 and flow of this commit): 5_grt,3,global route,-0.019,-0.0,-,-,-,-0.065,-,-,2321521
trial of the rebuilt tree (RTL of 724cc07): 6_final extracted,3,extraction,-1.020,-10.3,-,-,-,-0.106,-,-,-
second trial (q-row placement pass, kept, and review fixes R17 and R20): 4_cts,3,clock tree,-0.012,-0.0,-,-,-,+0.012,-,-,-
second trial (q-row placement pass, kept, and review fixes R17 and R20): 5_grt,3,global route,-0.423,-1.0,-,-,-,-0.120,-,-,-
lane gap of 200 um (not kept),3,placement,-,-,-,-,-,-,-,-,-
demodulator region in the channel (not kept),3,placement,-,-,-,-,-,-,-,-,-
second trial (q-row placement pass, kept, and review fixes R17 and R20): 6_final extracted,3,extraction,-0.836,-16.4,-,-,-,-0.146,-,-,-
tenth run (RTL 432eab4; flow 3447f61): 4_cts,3,clock tree,-0.285,-0.9,-,-,-,+0.008,-,-,-
tenth run: 5_grt,3,global route,-0.351,-1.2,-,-,-,-0.267,-,-,-
tenth run: 6_final extracted,3,extraction,-1.073,-7.7,-,-,-,-0.962,-,-,-
tenth run: 6_eco3 (flow estimate after the second routed repair),3,routed repair,+0.028,0.0,-,-,-,+0.032,-,-,-
tenth run: sign-off (signoff 1.6d; SIGNOFF FAIL on the shift-mode port-register skew; OPEN with the pending list),3,sign-off,+0.028,0.0,+0.529,+0.028,0.0,+0.025,-,0,1205290
eleventh run (RTL 432eab4; flow d5d50b0 and 0117d81): 4_cts,3,clock tree,-0.261,-0.9,+0.818,-,-,+0.025,-,-,-
eleventh run: 5_grt,3,global route,-0.235,-1.0,-,-,-,-0.329,-,-,-
eleventh run: 6_final extracted,3,extraction,-0.636,-23.0,-,-,-,-0.069,-,-,-
eleventh run: 6_eco3 extracted (sign-off of 419b618: slack failed at this endpoint),3,routed repair,-0.007,0.0,-,-,-,+0.010,-,-,-
eleventh run: 6_eco4 extracted (third pass),3,routed repair,+0.025,0.0,-,-,-,+0.010,-,-,-
eleventh run: sign-off (signoff 1.6d; SIGNOFF OPEN on the top_layer tool row),3,sign-off,+0.025,0.0,+1.348,+0.025,0.0,+0.010,-,0,1195026

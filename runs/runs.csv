run,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells
001,uncommitted,tile,6_final,-0.0153,-0.3736,-0.0111,0,0,4851.9,29713
002,uncommitted,tile,6_final,-0.0033,-0.0050,-0.0229,0,0,4619.2,26892
003,a21f8bf,tile,6_final,0.0003,0.0000,-0.0248,0,0,4612.5,27030
004,0e634a7,cluster,6_final,0.0772,0.0000,0.0036,0,0,8905.3,57223
005,0e634a7,tile,6_final,0.0001,0.0000,-0.0271,0,0,4655.9,27696
007,d596909,tile,6_final,-0.0182,-0.1675,-0.0203,0,0,4656.9,27570
007,d596909,cluster,6_final,0.0294,0.0000,0.0070,0,0,8675.9,55438
008,563a143,cluster,6_final,0.0526,0.0000,0.0072,0,0,8561.4,52643
011,cab7bb9,tile,6_final,-0.0099,-0.0258,0.0074,0,0,4635.4,27580
011,cab7bb9,cluster,4_grt,-0.1299,-0.2277,0.0070,1,,8575.2,54672
012,875fd9d,cluster,6_final,0.0171,0.0000,0.0056,0,0,8501.6,52960
013,2e03b2a,tile,6_final,-0.0139,-0.0469,0.0073,0,0,4537.7,26079
013,2e03b2a,cluster,6_final,0.0292,0.0000,0.0067,0,0,8583.7,54224
014,5a8ecad,tile,6_final,-0.0126,-0.0327,0.0075,0,0,4542.8,25917
014,5a8ecad,cluster,6_final,0.0393,0.0000,0.0062,0,0,8790.4,56841
016,b2301bf,cluster,6_final,0.0820,0.0000,0.0051,0,0,8470.4,53392
017,3c6e7a4,cluster,6_final,0.0555,0.0000,0.0056,0,0,8999.5,56038
018,9a28553,tile,6_final,-0.0126,-0.0327,0.0075,0,0,4542.8,25917
018,9a28553,cluster,6_final,0.0505,0.0000,0.0061,0,0,8601.6,55059
019,uncommitted,tile,4_grt,0.0115,0.0000,0.0060,3360,,6292.9,37789
019,uncommitted,tile,6_final,0.0278,0.0000,0.0079,0,0,6185.2,36742
019,uncommitted,cluster,6_final,0.0002,0.0000,0.0067,0,0,8555.6,53984
020,uncommitted,tile,6_final,0.0266,0.0000,0.0077,0,0,5852.1,35292
020,uncommitted,cluster,6_final,0.0242,0.0000,0.0079,0,0,8632.7,53722
020,5cf23a0,tile,6_final,0.0271,0.0000,0.0083,0,0,5834.3,34888
020,5cf23a0,cluster,6_final,0.0204,0.0000,0.0071,0,0,8878.7,56605
021,59b4ec4,tile,6_final,0.0271,0.0000,0.0083,0,0,5834.3,34888
021,59b4ec4,cluster,6_final,0.0204,0.0000,0.0071,0,0,8878.7,56605
021,394c066,tile,6_final,0.0271,0.0000,0.0083,0,0,5834.3,34888
021,394c066,cluster,6_final,0.0204,0.0000,0.0071,0,0,8878.7,56605
023,2e44a17,cluster,eco_final,0.0194,0.0000,0.0062,-,0,8949.9,57226
024,96592b8,cluster,eco_final,0.0193,0.0000,0.0066,-,0,8950.1,57227
025,4d77209,cluster,eco_final,0.0193,0.0000,0.0069,-,0,8959.6,57258
026,55b17e3,tile,6_final,0.0271,0.0000,0.0083,0,0,5834.3,34888
026,55b17e3,cluster,6_final,0.0204,0.0000,0.0071,0,0,8878.7,56605
026,55b17e3,cluster,eco_final,0.0193,0.0000,0.0069,-,0,8959.6,57258
027,1c55b6a,tile,6_final,0.0188,0.0000,0.0073,0,0,5609.1,31236
027,1c55b6a,cluster,6_final,0.0348,0.0000,0.0089,0,0,8708.9,52909
029,d7da1d7,tile,6_final,0.0353,0.0000,0.0073,0,0,5609.8,31137
029,d7da1d7,cluster,6_final,0.0279,0.0000,0.0070,0,0,8679.1,51014
030,8564e21,tile,6_final,0.0388,0.0000,0.0081,0,0,5610.5,31106
030,8564e21,cluster,6_final,0.0209,0.0000,0.0072,0,0,8642.6,53296
031,f0b0185,cluster,6_final,0.0366,0.0000,0.0079,1,0,8795.9,53314

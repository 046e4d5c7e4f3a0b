components 93692
sha256 27d2b4b40b2b75fa87b77176d80a6f5dfa1f7d78d5288a5553ffafc755ed3463
master AND2x2_ASAP7_75t_L 241
master AND2x2_ASAP7_75t_SL 2
master AND2x4_ASAP7_75t_L 10
master AND2x6_ASAP7_75t_L 1
master AND2x6_ASAP7_75t_SL 1
master AND3x1_ASAP7_75t_L 278
master AND3x2_ASAP7_75t_L 55
master AND3x2_ASAP7_75t_SL 1
master AND3x4_ASAP7_75t_L 8
master AND4x1_ASAP7_75t_L 178
master AND4x1_ASAP7_75t_SL 1
master AND4x2_ASAP7_75t_L 30
master AND4x2_ASAP7_75t_SL 15
master AND5x1_ASAP7_75t_L 51
master AND5x1_ASAP7_75t_SL 3
master AND5x2_ASAP7_75t_L 6
master AO21x1_ASAP7_75t_L 89
master AO21x2_ASAP7_75t_L 7
master AO21x2_ASAP7_75t_SL 2
master AO221x1_ASAP7_75t_L 548
master AO22x1_ASAP7_75t_L 77
master AO32x1_ASAP7_75t_L 1543
master AO32x1_ASAP7_75t_SL 1
master AO32x2_ASAP7_75t_L 7
master AO32x2_ASAP7_75t_SL 4
master AO331x1_ASAP7_75t_L 29
master AO332x1_ASAP7_75t_L 880
master AO332x2_ASAP7_75t_L 2
master AO33x2_ASAP7_75t_L 18
master AOI211x1_ASAP7_75t_L 1
master AOI21x1_ASAP7_75t_L 13
master AOI21x1_ASAP7_75t_SL 1
master AOI22x1_ASAP7_75t_L 3
master AOI22xp33_ASAP7_75t_L 37
master BUFx10_ASAP7_75t_L 135
master BUFx12_ASAP7_75t_L 1
master BUFx12f_ASAP7_75t_L 125
master BUFx12f_ASAP7_75t_SL 4
master BUFx16f_ASAP7_75t_L 14
master BUFx24_ASAP7_75t_L 2
master BUFx2_ASAP7_75t_L 1983
master BUFx2_ASAP7_75t_SL 16
master BUFx3_ASAP7_75t_L 312
master BUFx3_ASAP7_75t_SL 8
master BUFx4_ASAP7_75t_L 841
master BUFx4_ASAP7_75t_SL 1
master BUFx4f_ASAP7_75t_L 23
master BUFx4f_ASAP7_75t_SL 1
master BUFx5_ASAP7_75t_L 38
master BUFx6f_ASAP7_75t_L 87
master BUFx6f_ASAP7_75t_SL 5
master BUFx8_ASAP7_75t_L 149
master CKINVDCx16_ASAP7_75t_L 8
master CKINVDCx20_ASAP7_75t_L 2
master DECAPx10_ASAP7_75t_L 37845
master DECAPx10_ASAP7_75t_SL 444
master DECAPx1_ASAP7_75t_L 2448
master DECAPx1_ASAP7_75t_SL 28
master DECAPx2_ASAP7_75t_L 3567
master DECAPx2_ASAP7_75t_SL 35
master DECAPx4_ASAP7_75t_L 3878
master DECAPx4_ASAP7_75t_SL 27
master DECAPx6_ASAP7_75t_L 3154
master DECAPx6_ASAP7_75t_SL 35
master DFFASRHQNx1_ASAP7_75t_L 8
master DFFHQNx1_ASAP7_75t_L 37
master DLLx1_ASAP7_75t_L 18
master DLLx1_ASAP7_75t_SL 7
master DLLx2_ASAP7_75t_SL 2
master FILLER_ASAP7_75t_L 7645
master FILLER_ASAP7_75t_SL 55
master FILLERxp5_ASAP7_75t_L 6932
master FILLERxp5_ASAP7_75t_SL 82
master HB1xp67_ASAP7_75t_L 40
master HB2xp67_ASAP7_75t_L 4
master HB3xp67_ASAP7_75t_L 1
master INVx11_ASAP7_75t_L 3
master INVx11_ASAP7_75t_SL 1
master INVx13_ASAP7_75t_L 3
master INVx13_ASAP7_75t_SL 1
master INVx1_ASAP7_75t_L 3672
master INVx1_ASAP7_75t_SL 36
master INVx2_ASAP7_75t_L 452
master INVx2_ASAP7_75t_SL 24
master INVx3_ASAP7_75t_L 77
master INVx3_ASAP7_75t_SL 8
master INVx4_ASAP7_75t_L 31
master INVx4_ASAP7_75t_SL 13
master INVx5_ASAP7_75t_L 48
master INVx5_ASAP7_75t_SL 3
master INVx6_ASAP7_75t_L 14
master INVx6_ASAP7_75t_SL 9
master INVx8_ASAP7_75t_L 11
master INVx8_ASAP7_75t_SL 3
master NAND2x1_ASAP7_75t_L 88
master NAND2x2_ASAP7_75t_L 7
master NAND2x2_ASAP7_75t_SL 2
master NAND2xp33_ASAP7_75t_L 74
master NOR2x1_ASAP7_75t_L 81
master NOR2x1_ASAP7_75t_SL 1
master NOR2x2_ASAP7_75t_L 10
master NOR2x2_ASAP7_75t_SL 4
master NOR2xp33_ASAP7_75t_L 74
master OA211x2_ASAP7_75t_L 212
master OA21x2_ASAP7_75t_L 97
master OA21x2_ASAP7_75t_SL 1
master OA222x2_ASAP7_75t_L 1
master OA22x2_ASAP7_75t_L 195
master OA22x2_ASAP7_75t_SL 1
master OA331x1_ASAP7_75t_L 324
master OA331x2_ASAP7_75t_L 5
master OA332x1_ASAP7_75t_L 855
master OA332x2_ASAP7_75t_L 17
master OA33x2_ASAP7_75t_L 127
master OAI21x1_ASAP7_75t_L 27
master OAI21x1_ASAP7_75t_SL 1
master OAI22x1_ASAP7_75t_L 65
master OAI22x1_ASAP7_75t_SL 7
master OAI22xp33_ASAP7_75t_L 37
master OR2x2_ASAP7_75t_L 238
master OR2x2_ASAP7_75t_SL 1
master OR2x4_ASAP7_75t_L 5
master OR2x4_ASAP7_75t_SL 1
master OR2x6_ASAP7_75t_L 1
master OR3x1_ASAP7_75t_L 276
master OR3x1_ASAP7_75t_SL 1
master OR3x2_ASAP7_75t_L 16
master OR3x4_ASAP7_75t_L 7
master OR4x1_ASAP7_75t_L 106
master OR4x1_ASAP7_75t_SL 1
master OR4x2_ASAP7_75t_L 15
master OR4x2_ASAP7_75t_SL 2
master OR5x1_ASAP7_75t_L 133
master OR5x2_ASAP7_75t_L 5
master SDFHx1_ASAP7_75t_L 3225
master TAPCELL_ASAP7_75t_L 8568
master TIEHIx1_ASAP7_75t_L 48
master TIELOx1_ASAP7_75t_L 45
master XNOR2x1_ASAP7_75t_L 2
master XNOR2x2_ASAP7_75t_L 8
master XOR2x1_ASAP7_75t_L 11
master XOR2x2_ASAP7_75t_L 20
master XOR2xp5_ASAP7_75t_L 37
master crb_slice 8

components 69547
sha256 5e8eeaf14030fbf3332ed6fcaf0b3d3760ba2cdf4c2812b9868f7304cc4d84e1
master AND2x2_ASAP7_75t_L 1194
master AND2x2_ASAP7_75t_SL 140
master AND2x4_ASAP7_75t_L 2
master AND2x4_ASAP7_75t_SL 2
master AND3x1_ASAP7_75t_L 283
master AND3x1_ASAP7_75t_SL 34
master AND3x2_ASAP7_75t_L 5
master AND3x2_ASAP7_75t_SL 3
master AND4x1_ASAP7_75t_L 128
master AND4x1_ASAP7_75t_SL 28
master AND4x2_ASAP7_75t_L 2
master AND4x2_ASAP7_75t_SL 1
master AND5x1_ASAP7_75t_L 156
master AND5x1_ASAP7_75t_SL 21
master AO211x2_ASAP7_75t_L 1
master AO21x1_ASAP7_75t_L 947
master AO21x1_ASAP7_75t_SL 116
master AO21x2_ASAP7_75t_L 14
master AO21x2_ASAP7_75t_SL 18
master AO221x1_ASAP7_75t_L 347
master AO221x1_ASAP7_75t_SL 20
master AO221x2_ASAP7_75t_SL 2
master AO222x2_ASAP7_75t_L 86
master AO22x1_ASAP7_75t_L 46
master AO22x1_ASAP7_75t_SL 14
master AO22x2_ASAP7_75t_SL 5
master AO31x2_ASAP7_75t_SL 1
master AO32x1_ASAP7_75t_L 2605
master AO32x1_ASAP7_75t_SL 100
master AO32x2_ASAP7_75t_L 6
master AO32x2_ASAP7_75t_SL 7
master AO331x1_ASAP7_75t_L 481
master AO331x1_ASAP7_75t_SL 13
master AO331x2_ASAP7_75t_SL 2
master AO332x1_ASAP7_75t_L 1229
master AO332x1_ASAP7_75t_SL 31
master AO33x2_ASAP7_75t_L 167
master AO33x2_ASAP7_75t_SL 29
master AOI211x1_ASAP7_75t_L 7
master AOI21x1_ASAP7_75t_L 152
master AOI21x1_ASAP7_75t_SL 34
master AOI221x1_ASAP7_75t_L 1
master AOI22x1_ASAP7_75t_L 13
master AOI22x1_ASAP7_75t_SL 3
master AOI22xp33_ASAP7_75t_L 20
master BUFx10_ASAP7_75t_L 6
master BUFx10_ASAP7_75t_SL 2
master BUFx12_ASAP7_75t_L 197
master BUFx12f_ASAP7_75t_L 11
master BUFx12f_ASAP7_75t_SL 3
master BUFx16f_ASAP7_75t_L 18
master BUFx16f_ASAP7_75t_SL 4
master BUFx2_ASAP7_75t_L 802
master BUFx2_ASAP7_75t_SL 64
master BUFx3_ASAP7_75t_L 36
master BUFx3_ASAP7_75t_SL 49
master BUFx4_ASAP7_75t_L 587
master BUFx4_ASAP7_75t_SL 3
master BUFx4f_ASAP7_75t_L 2
master BUFx5_ASAP7_75t_L 28
master BUFx5_ASAP7_75t_SL 8
master BUFx6f_ASAP7_75t_L 24
master BUFx6f_ASAP7_75t_SL 4
master BUFx8_ASAP7_75t_L 11
master CKINVDCx16_ASAP7_75t_L 5
master CKINVDCx20_ASAP7_75t_L 4
master DECAPx10_ASAP7_75t_L 7419
master DECAPx10_ASAP7_75t_SL 312
master DECAPx1_ASAP7_75t_L 2816
master DECAPx1_ASAP7_75t_SL 250
master DECAPx2_ASAP7_75t_L 3657
master DECAPx2_ASAP7_75t_SL 306
master DECAPx4_ASAP7_75t_L 2117
master DECAPx4_ASAP7_75t_SL 185
master DECAPx6_ASAP7_75t_L 2689
master DECAPx6_ASAP7_75t_SL 191
master DFFHQNx1_ASAP7_75t_L 20
master FAx1_ASAP7_75t_L 1842
master FAx1_ASAP7_75t_SL 309
master FILLER_ASAP7_75t_L 6058
master FILLER_ASAP7_75t_SL 532
master FILLERxp5_ASAP7_75t_L 8439
master FILLERxp5_ASAP7_75t_SL 951
master ICGx4_ASAP7_75t_L 48
master INVx11_ASAP7_75t_L 8
master INVx13_ASAP7_75t_L 8
master INVx1_ASAP7_75t_L 6074
master INVx1_ASAP7_75t_SL 820
master INVx2_ASAP7_75t_L 127
master INVx2_ASAP7_75t_SL 231
master INVx3_ASAP7_75t_L 79
master INVx3_ASAP7_75t_SL 71
master INVx4_ASAP7_75t_L 17
master INVx4_ASAP7_75t_SL 21
master INVx5_ASAP7_75t_L 20
master INVx5_ASAP7_75t_SL 5
master INVx6_ASAP7_75t_L 35
master INVx6_ASAP7_75t_SL 3
master INVx8_ASAP7_75t_L 42
master INVx8_ASAP7_75t_SL 1
master MAJx2_ASAP7_75t_L 61
master MAJx2_ASAP7_75t_SL 28
master NAND2x1_ASAP7_75t_L 579
master NAND2x1_ASAP7_75t_SL 70
master NAND2x2_ASAP7_75t_L 4
master NAND2x2_ASAP7_75t_SL 1
master NAND2xp33_ASAP7_75t_L 40
master NOR2x1_ASAP7_75t_L 663
master NOR2x1_ASAP7_75t_SL 45
master NOR2x2_ASAP7_75t_L 7
master NOR2xp33_ASAP7_75t_L 40
master NOR3x1_ASAP7_75t_L 2
master OA211x2_ASAP7_75t_L 361
master OA211x2_ASAP7_75t_SL 11
master OA21x2_ASAP7_75t_L 256
master OA21x2_ASAP7_75t_SL 39
master OA222x2_ASAP7_75t_L 152
master OA222x2_ASAP7_75t_SL 22
master OA22x2_ASAP7_75t_L 149
master OA22x2_ASAP7_75t_SL 5
master OA331x1_ASAP7_75t_L 229
master OA331x1_ASAP7_75t_SL 16
master OA331x2_ASAP7_75t_SL 5
master OA332x1_ASAP7_75t_L 1192
master OA332x1_ASAP7_75t_SL 53
master OA33x2_ASAP7_75t_L 62
master OA33x2_ASAP7_75t_SL 9
master OAI21x1_ASAP7_75t_L 118
master OAI21x1_ASAP7_75t_SL 45
master OAI22x1_ASAP7_75t_L 213
master OAI22x1_ASAP7_75t_SL 7
master OAI22xp33_ASAP7_75t_L 20
master OR2x2_ASAP7_75t_L 777
master OR2x2_ASAP7_75t_SL 142
master OR2x4_ASAP7_75t_L 27
master OR2x4_ASAP7_75t_SL 7
master OR3x1_ASAP7_75t_L 201
master OR3x1_ASAP7_75t_SL 45
master OR3x2_ASAP7_75t_L 5
master OR3x2_ASAP7_75t_SL 2
master OR4x1_ASAP7_75t_L 61
master OR4x1_ASAP7_75t_SL 14
master OR5x1_ASAP7_75t_L 122
master OR5x1_ASAP7_75t_SL 12
master SDFHx1_ASAP7_75t_L 5642
master SDFHx1_ASAP7_75t_SL 55
master SDFHx2_ASAP7_75t_L 29
master SDFHx2_ASAP7_75t_SL 22
master SDFHx3_ASAP7_75t_SL 1
master TAPCELL_ASAP7_75t_L 1305
master TIEHIx1_ASAP7_75t_L 20
master TIELOx1_ASAP7_75t_L 35
master XNOR2x1_ASAP7_75t_L 44
master XNOR2x1_ASAP7_75t_SL 8
master XNOR2x2_ASAP7_75t_L 77
master XNOR2x2_ASAP7_75t_SL 36
master XOR2x1_ASAP7_75t_L 31
master XOR2x1_ASAP7_75t_SL 4
master XOR2x2_ASAP7_75t_L 189
master XOR2x2_ASAP7_75t_SL 19
master XOR2xp5_ASAP7_75t_L 20
master fakeregfile_128x64 2
master fakeregfile_32x46 2

# Used spare cells of ECO 2 in precoder_engine_rev2_eco2, written by flow/eco2.tcl
instance           cell                   group  pins                                                                   distance_um
spare_g49_nand0    NAND2x1_ASAP7_75t_L    g49    A=_10170_,B=eco2_g49_nor0,Y=eco2_g49_nand0                             1.41
spare_g49_nand1    NAND2x1_ASAP7_75t_L    g49    A=_34094_,B=_34097_,Y=eco2_g49_nand1                                   0.98
spare_g49_nor0     NOR2x1_ASAP7_75t_L     g49    A=_10168_,B=_10171_,Y=eco2_g49_nor0                                    0.64
spare_g49_xor0     XOR2x1_ASAP7_75t_L     g49    A=_34447_,Y=eco2_g49_xor0,B=eco2_g57_nor0                              1.90
spare_g49_xor1     XOR2x1_ASAP7_75t_L     g49    A=_34480_,Y=eco2_g49_xor1,B=eco2_g57_nor0                              1.14
spare_g50_nand0    NAND2x1_ASAP7_75t_L    g50    A=_11935_,B=_11939_,Y=eco2_g50_nand0                                   0.63
spare_g50_nor0     NOR2x1_ASAP7_75t_L     g50    A=eco2_g50_nor1,B=eco2_g50_nand0,Y=eco2_g50_nor0                       4.40
spare_g50_nor1     NOR2x1_ASAP7_75t_L     g50    A=_10160_,B=_10161_,Y=eco2_g50_nor1                                    0.47
spare_g57_nor0     NOR2x1_ASAP7_75t_L     g57    A=eco2_g49_nand1,B=eco2_g49_nand0,Y=eco2_g57_nor0                      0.93
spare_g57_xor0     XOR2x1_ASAP7_75t_L     g57    A=_34107_,Y=eco2_g57_xor0,B=eco2_g57_nor0                              7.63

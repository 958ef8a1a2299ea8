# Used spare cells of ECO 2 in precoder_engine_compact_rev2_eco2, written by flow/eco2.tcl
instance           cell                   group  pins                                                                   distance_um
spare_g36_nand0    NAND2x1_ASAP7_75t_L    g36    A=_10170_,B=eco2_g36_nor1,Y=eco2_g36_nand0                             0.63
spare_g36_nand1    NAND2x1_ASAP7_75t_L    g36    A=_34094_,B=_34097_,Y=eco2_g36_nand1                                   0.21
spare_g36_nor0     NOR2x1_ASAP7_75t_L     g36    A=eco2_g36_nand1,B=eco2_g36_nand0,Y=eco2_g36_nor0                      11.75
spare_g36_nor1     NOR2x1_ASAP7_75t_L     g36    A=_10168_,B=_10171_,Y=eco2_g36_nor1                                    0.96
spare_g36_xor0     XOR2x1_ASAP7_75t_L     g36    A=_34447_,Y=eco2_g36_xor0,B=eco2_g36_nor0                              6.63
spare_g36_xor1     XOR2x1_ASAP7_75t_L     g36    A=_34480_,Y=eco2_g36_xor1,B=eco2_g36_nor0                              5.93
spare_g37_nand0    NAND2x1_ASAP7_75t_L    g37    A=_11935_,B=_11939_,Y=eco2_g37_nand0                                   0.63
spare_g37_nor0     NOR2x1_ASAP7_75t_L     g37    A=eco2_g37_nor1,B=eco2_g37_nand0,Y=eco2_g37_nor0                       6.22
spare_g37_nor1     NOR2x1_ASAP7_75t_L     g37    A=_10160_,B=_10161_,Y=eco2_g37_nor1                                    0.47
spare_g37_xor0     XOR2x1_ASAP7_75t_L     g37    A=_34107_,Y=eco2_g37_xor0,B=eco2_g36_nor0                              10.00

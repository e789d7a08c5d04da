# Changes of release 1.3 on the spare cells of release 1.2

# SCENE_RATIO 0 turns the scene cut off
# The active ratio is zero when every act_ratio flip-flop holds 0, that is every QN is 1.
use spare_g027_NAND4xp25_0 A=@u_core_regs.act_ratio[0]$_SDFFE_PP0P_/QN B=@u_core_regs.act_ratio[1]$_SDFFE_PP0P_/QN C=@u_core_regs.act_ratio[4]$_SDFFE_PP0P_/QN D=@u_core_regs.act_ratio[5]$_SDFFE_PP0P_/QN Y=eco_ratio_any0
use spare_g026_NAND4xp25_0 A=@u_core_regs.act_ratio[13]$_SDFFE_PP0P_/QN B=@u_core_regs.act_ratio[14]$_SDFFE_PP0P_/QN C=@u_core_regs.act_ratio[15]$_SDFFE_PP0P_/QN D=@u_core_regs.act_ratio[6]$_SDFFE_PP0P_/QN Y=eco_ratio_any1
use spare_g041_NAND4xp25_0 A=@u_core_regs.act_ratio[2]$_SDFFE_PP0P_/QN B=@u_core_regs.act_ratio[3]$_SDFFE_PP0P_/QN C=@u_core_regs.act_ratio[7]$_SDFFE_PP0P_/QN D=@u_core_regs.act_ratio[8]$_SDFFE_PP0P_/QN Y=eco_ratio_any2
use spare_g043_NAND4xp25_0 A=@u_core_regs.act_ratio[9]$_SDFFE_PP1P_/QN B=@u_core_regs.act_ratio[10]$_SDFFE_PP0P_/QN C=@u_core_regs.act_ratio[11]$_SDFFE_PP0P_/QN D=@u_core_regs.act_ratio[12]$_SDFFE_PP0P_/QN Y=eco_ratio_any3
use spare_g027_NOR4xp25_0 A=eco_ratio_any0 B=eco_ratio_any1 C=eco_ratio_any2 D=eco_ratio_any3 Y=eco_ratio_zero_near

# The zero test crosses about 40 um to the cost unit, so the group's buffer drives that wire.
use spare_g027_BUFx4_0 A=eco_ratio_zero_near Y=eco_ratio_zero

# frame_cut takes the decision only while the ratio is not zero
# _156292_ gives the decision cycle that selects the new value of frame_cut. AO22 with B1 and B2
# left on the tie net is an AND of A1 and A2.
use spare_g045_NAND2xp5_0 A=@_156292_/Y B=eco_ratio_zero Y=eco_cut_allowed
use spare_g045_AO22x1_0 A1=@u_cost_unit.frame_cut$_SDFFE_PP0P_/D A2=eco_cut_allowed Y=eco_cut_next
move u_cost_unit.frame_cut$_SDFFE_PP0P_/D eco_cut_next

# The ID register reads version 2
# _165135_ and _133143_ give the term that loads the ID value into hrdata. Bit 8 loses it and
# bit 9 gains it.
use spare_g026_NAND2xp5_0 A=@_165135_/Y B=@_133143_/Y Y=eco_id_read_n
use spare_g026_AO22x1_0 A1=@u_ahb_regs.hrdata[8]$_SDFFE_PP0P_/D A2=eco_id_read_n Y=eco_hrdata8_next
move u_ahb_regs.hrdata[8]$_SDFFE_PP0P_/D eco_hrdata8_next
use spare_g026_INVx1_0 A=@u_ahb_regs.hrdata[9]$_SDFFE_PP0P_/D Y=eco_hrdata9_low
use spare_g026_NAND2xp5_1 A=eco_hrdata9_low B=eco_id_read_n Y=eco_hrdata9_next
move u_ahb_regs.hrdata[9]$_SDFFE_PP0P_/D eco_hrdata9_next

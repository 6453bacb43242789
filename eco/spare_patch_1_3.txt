# Release 1.3 spare patch on release 1.2's routed rev A
# Written by hand from the cones of the registers that the release 1.3 RTL changes or adds. Each
# logic function was built from the spare types at hand, and each spare is the first free cell of
# its type in the island chosen for it, next to the nets that it joins.
#
#   use ISLAND INSTANCE CELL FUNCTION PIN=NET ...
#     takes a spare off its tie net for the pins listed; unlisted inputs stay tied, so every
#     spare flop keeps SE and SI low and stays off the scan chains
#   reconnect INSTANCE PIN OLD_NET NEW_NET
#     moves one input of an existing cell
#
# New nets start with r13_. A flop's QN is the inverse of the register that FUNCTION names.

# IRQ_ENABLE: offset 0x28 decode (pclk)
use 1   spare_1_16   NAND3x1  word10_upper_n                       A=_015311_ B=port_net6840 C=port_net6838 Y=r13_word10_upper_n
use 1   spare_1_13   OR2x2    word10_lower_n                       A=port_net6839 B=port_net6837 Y=r13_word10_lower_n
use 1   spare_1_4    NOR2x1   word10                               A=r13_word10_lower_n B=r13_word10_upper_n Y=r13_word10
use 1   spare_1_5    AND2x2   write_irq_enable                     A=_015671_ B=r13_word10 Y=r13_write_irq_enable
use 1   spare_1_3    NAND2x1  write_irq_enable_n                   A=_015671_ B=r13_word10 Y=r13_write_irq_enable_n

# IRQ_ENABLE register, reset 0x3 (pclk)
use 3   spare_3_0    SDFHx1   u_regs.u_apb.irq_enable[0]           CLK=clknet_leaf_7_pclk D=r13_irq_enable0_d QN=r13_irq_enable0_n
use 3   spare_3_6    INVx2    irq_enable[0]                        A=r13_irq_enable0_n Y=r13_irq_enable0
use 3   spare_3_2    AOI22x1  irq_enable[0]_next_inverted          A1=r13_write_irq_enable A2=port_net6845 B1=r13_write_irq_enable_n B2=r13_irq_enable0 Y=r13_irq_enable0_hold_n
use 3   spare_3_3    NAND2x1  irq_enable[0]_set_by_reset           A=net1457 B=r13_irq_enable0_hold_n Y=r13_irq_enable0_d
use 3   spare_3_8    SDFHx1   u_regs.u_apb.irq_enable[1]           CLK=clknet_leaf_7_pclk D=r13_irq_enable1_d QN=r13_irq_enable1_n
use 3   spare_3_14   INVx2    irq_enable[1]                        A=r13_irq_enable1_n Y=r13_irq_enable1
use 3   spare_3_10   AOI22x1  irq_enable[1]_next_inverted          A1=r13_write_irq_enable A2=port_net6856 B1=r13_write_irq_enable_n B2=r13_irq_enable1 Y=r13_irq_enable1_hold_n
use 3   spare_3_11   NAND2x1  irq_enable[1]_set_by_reset           A=net1457 B=r13_irq_enable1_hold_n Y=r13_irq_enable1_d

# CTRL.TRI64 register and its bundle bit (pclk)
use 3   spare_3_15   SDFHx1   u_regs.u_apb.ctrl_tri64              CLK=clknet_leaf_7_pclk D=r13_ctrl_tri64_d QN=r13_ctrl_tri64_n
use 3   spare_3_21   INVx2    ctrl_tri64                           A=r13_ctrl_tri64_n Y=r13_ctrl_tri64
use 0   spare_0_2    AOI22x1  ctrl_tri64_next_inverted             A1=_016202_ A2=port_net6867 B1=_016203_ B2=r13_ctrl_tri64 Y=r13_ctrl_tri64_hold_n
use 3   spare_3_4    NOR2x1   ctrl_tri64_cleared_by_reset          A=_015223_ B=r13_ctrl_tri64_hold_n Y=r13_ctrl_tri64_d
use 3   spare_3_22   SDFHx1   u_regs.u_apb.bundle_tri64            CLK=clknet_leaf_7_pclk D=r13_bundle_tri64_d QN=r13_bundle_tri64_n
use 3   spare_3_17   OAI22x1  bundle_tri64_next                    A1=_015844_ A2=r13_ctrl_tri64_n B1=net4549 B2=r13_bundle_tri64_n Y=r13_bundle_tri64_d

# Read data: IRQ_ENABLE and CTRL.TRI64 (pclk)
use 0   spare_0_16   NAND3x1  read_of_0x28_inverted                A=_015310_ B=r13_word10 C=net1457 Y=r13_read_irq_enable_n
use 0   spare_0_6    INVx2    read_of_0x28                         A=r13_read_irq_enable_n Y=r13_read_irq_enable
use 3   spare_3_16   NAND3x1  read_of_CTRL_inverted                A=_015310_ B=_015716_ C=net1457 Y=r13_read_ctrl_n
use 0   spare_0_14   INVx2    read_of_CTRL                         A=r13_read_ctrl_n Y=r13_read_ctrl
use 3   spare_3_27   AO21x1   apb_prdata[0]_next                   A1=r13_read_irq_enable A2=r13_irq_enable0 B=_016263_ Y=r13_prdata0_d
use 0   spare_0_27   AO21x1   apb_prdata[1]_next                   A1=r13_read_irq_enable A2=r13_irq_enable1 B=_016265_ Y=r13_prdata1_d
use 1   spare_1_27   AO21x1   apb_prdata[2]_next                   A1=r13_read_ctrl A2=r13_ctrl_tri64 B=_016266_ Y=r13_prdata2_d
reconnect u_regs.u_apb.apb_prdata[0]$_SDFFE_PP0P_ D _016263_ r13_prdata0_d
reconnect u_regs.u_apb.apb_prdata[1]$_SDFFE_PP0P_ D _016265_ r13_prdata1_d
reconnect u_regs.u_apb.apb_prdata[2]$_SDFFE_PP0P_ D _016266_ r13_prdata2_d

# Interrupt sources: region full alone, AXI error through its own synchroniser
reconnect _058397_ A2 _012403_ net1459
use 6   spare_6_0    SDFHx1   u_regs.u_core.irq_error_source       CLK=clknet_leaf_53_clk_slice_shared D=r13_irq_error_source_d QN=r13_irq_error_source_n
use 6   spare_6_4    NOR2x1   irq_error_source_next                A=net3641 B=_012403_ Y=r13_irq_error_source_d
use 1   spare_1_6    INVx2    irq_error_source_to_stage_1          A=r13_irq_error_source_n Y=r13_irq_error_stage1_d
use 1   spare_1_0    SDFHx1   u_regs.u_apb.u_sync_irq_error.stage1 CLK=clknet_leaf_0_pclk D=r13_irq_error_stage1_d QN=r13_irq_error_stage1_n
use 1   spare_1_14   INVx2    stage_1_to_stage_2                   A=r13_irq_error_stage1_n Y=r13_irq_error_stage2_d
use 1   spare_1_8    SDFHx1   u_regs.u_apb.u_sync_irq_error.stage2 CLK=clknet_leaf_0_pclk D=r13_irq_error_stage2_d QN=r13_irq_error_sync_n

# Interrupt mask (pclk)
use 1   spare_1_17   OAI22x1  irq_masked                           A1=_013499_ A2=r13_irq_enable0_n B1=r13_irq_error_sync_n B2=r13_irq_enable1_n Y=r13_irq_masked
use 1   spare_1_21   INVx2    irq_masked_inverted                  A=r13_irq_masked Y=r13_irq_masked_n
reconnect _058395_ C _013499_ r13_irq_masked_n

# TRI64 in the core and its four-cycle window (clk)
use 9   spare_9_0    SDFHx1   u_regs.u_core.cfg_tri64              CLK=clknet_leaf_35_clk_slice_shared D=r13_cfg_tri64_d QN=r13_cfg_tri64_n
use 9   spare_9_3    NAND2x1  cfg_tri64_hold_inverted              A=net2724 B=_012382_ Y=r13_cfg_tri64_hold_n
use 9   spare_9_17   OAI22x1  cfg_tri64_next                       A1=_015306_ A2=r13_bundle_tri64_n B1=r13_cfg_tri64_hold_n B2=r13_cfg_tri64_n Y=r13_cfg_tri64_d
use 9   spare_9_6    INVx2    cfg_tri64                            A=r13_cfg_tri64_n Y=r13_cfg_tri64
use 9   spare_9_8    SDFHx1   u_regs.u_core.tri64_delay[1]         CLK=clknet_leaf_35_clk_slice_shared D=r13_cfg_tri64 QN=r13_tri64_delay1_n
use 9   spare_9_14   INVx2    tri64_delay[1]                       A=r13_tri64_delay1_n Y=r13_tri64_delay1
use 9   spare_9_15   SDFHx1   u_regs.u_core.tri64_delay[2]         CLK=clknet_leaf_35_clk_slice_shared D=r13_tri64_delay1 QN=r13_tri64_delay2_n
use 9   spare_9_21   INVx2    tri64_delay[2]                       A=r13_tri64_delay2_n Y=r13_tri64_delay2
use 9   spare_9_22   SDFHx1   u_regs.u_core.tri64_delay[3]         CLK=clknet_leaf_35_clk_slice_shared D=r13_tri64_delay2 QN=r13_tri64_delay3_n
use 9   spare_9_4    NOR2x1   window_first_half                    A=r13_cfg_tri64_n B=r13_tri64_delay1_n Y=r13_tri64_window_a
use 9   spare_9_12   NOR2x1   window_second_half                   A=r13_tri64_delay2_n B=r13_tri64_delay3_n Y=r13_tri64_window_b
use 9   spare_9_5    AND2x2   cfg_tri64_close                      A=r13_tri64_window_a B=r13_tri64_window_b Y=r13_cfg_tri64_close

# Lane 0: TRI64 registered in the lane, close at 64 triangles and admission
use 19  spare_19_25  BUFx4    tri64_to_lane_0                      A=r13_cfg_tri64 Y=r13_tri64_lane0
use 19  spare_19_6   INVx2    tri64_close_to_lane_0_first_inverter A=r13_cfg_tri64_close Y=r13_tri64_close_lane0_n
use 19  spare_19_14  INVx2    tri64_close_to_lane_0_second_inverter A=r13_tri64_close_lane0_n Y=r13_tri64_close_lane0
use 19  spare_19_0   SDFHx1   g_lane[0].u_lane.tri64_lane          CLK=clknet_leaf_49_clk_slice_lane0 D=r13_tri64_lane0 QN=r13_lane0_tri64_n
use 19  spare_19_8   SDFHx1   g_lane[0].u_lane.tri64_close_lane    CLK=clknet_leaf_49_clk_slice_lane0 D=r13_tri64_close_lane0 QN=r13_lane0_tri64_close_n
use 19  spare_19_21  INVx2    lane_0_tri64_close_lane              A=r13_lane0_tri64_close_n Y=r13_lane0_tri64_close
use 19  spare_19_23  NOR3x1   lane_0_tris[3:1]_all_ones            A=_001037_ B=_001038_ C=_001039_ Y=r13_lane0_tris_321
use 19  spare_19_4   NOR2x1   lane_0_tris[5:4]_all_ones            A=_001040_ B=_001041_ Y=r13_lane0_tris_54
use 19  spare_19_3   NAND2x1  lane_0_tris[5:1]_not_all_ones        A=r13_lane0_tris_321 B=r13_lane0_tris_54 Y=r13_lane0_tris_51_n
use 19  spare_19_5   AND2x2   lane_0_tris_below_62                 A=_001042_ B=r13_lane0_tris_51_n Y=r13_lane0_tris_lt62
use 19  spare_19_17  OAI22x1  lane_0_tris_63_or_more               A1=r13_lane0_tris_51_n A2=_001036_ B1=_001042_ B2=_001042_ Y=r13_lane0_tris_ge63
use 19  spare_19_11  NAND2x1  lane_0_limit64_inverted              A=r13_lane0_tri64_close B=r13_lane0_tris_ge63 Y=r13_lane0_limit64_n
use 19  spare_19_26  AND2x2   lane_0_r1_last_or_limit64_inverted   A=_012362_ B=r13_lane0_limit64_n Y=r13_lane0_close_reason_n
reconnect _074732_ C _012362_ r13_lane0_close_reason_n
use 19  spare_19_12  NOR2x1   lane_0_tri64_and_tris_62_or_more     A=r13_lane0_tri64_n B=r13_lane0_tris_lt62 Y=r13_lane0_near_limit
use 17  spare_17_6   INVx2    lane_0_other_bank_busy               A=_032701_ Y=r13_lane0_other_busy
use 17  spare_17_16  NAND3x1  lane_0_limit64_wait_inverted         A=r13_lane0_near_limit B=_012194_ C=r13_lane0_other_busy Y=r13_lane0_limit64_wait_n
use 17  spare_17_5   AND2x2   lane_0_vtx_ready_next                A=_032752_ B=r13_lane0_limit64_wait_n Y=r13_lane0_ready_d
reconnect g_lane[0].u_lane.u_input.vtx_ready$_SDFF_PP0_ D _032752_ r13_lane0_ready_d

# Lane 1: TRI64 registered in the lane, close at 64 triangles and admission
use 28  spare_28_25  BUFx4    tri64_to_lane_1                      A=r13_tri64_lane0 Y=r13_tri64_lane1
use 28  spare_28_6   INVx2    tri64_close_to_lane_1_first_inverter A=r13_tri64_close_lane0 Y=r13_tri64_close_lane1_n
use 28  spare_28_14  INVx2    tri64_close_to_lane_1_second_inverter A=r13_tri64_close_lane1_n Y=r13_tri64_close_lane1
use 28  spare_28_0   SDFHx1   g_lane[1].u_lane.tri64_lane          CLK=clknet_leaf_30_clk_slice_lane1 D=r13_tri64_lane1 QN=r13_lane1_tri64_n
use 28  spare_28_8   SDFHx1   g_lane[1].u_lane.tri64_close_lane    CLK=clknet_leaf_30_clk_slice_lane1 D=r13_tri64_close_lane1 QN=r13_lane1_tri64_close_n
use 28  spare_28_21  INVx2    lane_1_tri64_close_lane              A=r13_lane1_tri64_close_n Y=r13_lane1_tri64_close
use 28  spare_28_23  NOR3x1   lane_1_tris[3:1]_all_ones            A=_001044_ B=_001045_ C=_001046_ Y=r13_lane1_tris_321
use 28  spare_28_4   NOR2x1   lane_1_tris[5:4]_all_ones            A=_001047_ B=_001048_ Y=r13_lane1_tris_54
use 28  spare_28_3   NAND2x1  lane_1_tris[5:1]_not_all_ones        A=r13_lane1_tris_321 B=r13_lane1_tris_54 Y=r13_lane1_tris_51_n
use 28  spare_28_5   AND2x2   lane_1_tris_below_62                 A=_001049_ B=r13_lane1_tris_51_n Y=r13_lane1_tris_lt62
use 28  spare_28_17  OAI22x1  lane_1_tris_63_or_more               A1=r13_lane1_tris_51_n A2=_001043_ B1=_001049_ B2=_001049_ Y=r13_lane1_tris_ge63
use 28  spare_28_11  NAND2x1  lane_1_limit64_inverted              A=r13_lane1_tri64_close B=r13_lane1_tris_ge63 Y=r13_lane1_limit64_n
use 28  spare_28_26  AND2x2   lane_1_r1_last_or_limit64_inverted   A=_012334_ B=r13_lane1_limit64_n Y=r13_lane1_close_reason_n
reconnect _081274_ B _012334_ r13_lane1_close_reason_n
use 28  spare_28_12  NOR2x1   lane_1_tri64_and_tris_62_or_more     A=r13_lane1_tri64_n B=r13_lane1_tris_lt62 Y=r13_lane1_near_limit
use 29  spare_29_16  NAND3x1  lane_1_limit64_wait_inverted         A=r13_lane1_near_limit B=_012196_ C=_040820_ Y=r13_lane1_limit64_wait_n
use 29  spare_29_5   AND2x2   lane_1_vtx_ready_next                A=_053686_ B=r13_lane1_limit64_wait_n Y=r13_lane1_ready_d
reconnect g_lane[1].u_lane.u_input.vtx_ready$_SDFF_PP0_ D _053686_ r13_lane1_ready_d

# Lane 2: TRI64 registered in the lane, close at 64 triangles and admission
use 40  spare_40_25  BUFx4    tri64_to_lane_2                      A=r13_tri64_lane1 Y=r13_tri64_lane2
use 40  spare_40_6   INVx2    tri64_close_to_lane_2_first_inverter A=r13_tri64_close_lane1 Y=r13_tri64_close_lane2_n
use 40  spare_40_14  INVx2    tri64_close_to_lane_2_second_inverter A=r13_tri64_close_lane2_n Y=r13_tri64_close_lane2
use 40  spare_40_0   SDFHx1   g_lane[2].u_lane.tri64_lane          CLK=clknet_leaf_20_clk_slice_lane2 D=r13_tri64_lane2 QN=r13_lane2_tri64_n
use 40  spare_40_8   SDFHx1   g_lane[2].u_lane.tri64_close_lane    CLK=clknet_leaf_20_clk_slice_lane2 D=r13_tri64_close_lane2 QN=r13_lane2_tri64_close_n
use 40  spare_40_21  INVx2    lane_2_tri64_close_lane              A=r13_lane2_tri64_close_n Y=r13_lane2_tri64_close
use 40  spare_40_23  NOR3x1   lane_2_tris[3:1]_all_ones            A=_001051_ B=_001052_ C=_001053_ Y=r13_lane2_tris_321
use 40  spare_40_4   NOR2x1   lane_2_tris[5:4]_all_ones            A=_001054_ B=_001055_ Y=r13_lane2_tris_54
use 40  spare_40_3   NAND2x1  lane_2_tris[5:1]_not_all_ones        A=r13_lane2_tris_321 B=r13_lane2_tris_54 Y=r13_lane2_tris_51_n
use 40  spare_40_5   AND2x2   lane_2_tris_below_62                 A=_001056_ B=r13_lane2_tris_51_n Y=r13_lane2_tris_lt62
use 40  spare_40_17  OAI22x1  lane_2_tris_63_or_more               A1=r13_lane2_tris_51_n A2=_001050_ B1=_001056_ B2=_001056_ Y=r13_lane2_tris_ge63
use 40  spare_40_11  NAND2x1  lane_2_limit64_inverted              A=r13_lane2_tri64_close B=r13_lane2_tris_ge63 Y=r13_lane2_limit64_n
use 40  spare_40_26  AND2x2   lane_2_r1_last_or_limit64_inverted   A=_012348_ B=r13_lane2_limit64_n Y=r13_lane2_close_reason_n
reconnect _065041_ C _012348_ r13_lane2_close_reason_n
use 40  spare_40_12  NOR2x1   lane_2_tri64_and_tris_62_or_more     A=r13_lane2_tri64_n B=r13_lane2_tris_lt62 Y=r13_lane2_near_limit
use 37  spare_37_6   INVx2    lane_2_other_bank_busy               A=_043877_ Y=r13_lane2_other_busy
use 37  spare_37_16  NAND3x1  lane_2_limit64_wait_inverted         A=r13_lane2_near_limit B=_012198_ C=r13_lane2_other_busy Y=r13_lane2_limit64_wait_n
use 37  spare_37_5   AND2x2   lane_2_vtx_ready_next                A=_055735_ B=r13_lane2_limit64_wait_n Y=r13_lane2_ready_d
reconnect g_lane[2].u_lane.u_input.vtx_ready$_SDFF_PP0_ D _055735_ r13_lane2_ready_d

# Lane 3: TRI64 registered in the lane, close at 64 triangles and admission
use 50  spare_50_25  BUFx4    tri64_to_lane_3                      A=r13_tri64_lane2 Y=r13_tri64_lane3
use 50  spare_50_6   INVx2    tri64_close_to_lane_3_first_inverter A=r13_tri64_close_lane2 Y=r13_tri64_close_lane3_n
use 50  spare_50_14  INVx2    tri64_close_to_lane_3_second_inverter A=r13_tri64_close_lane3_n Y=r13_tri64_close_lane3
use 50  spare_50_0   SDFHx1   g_lane[3].u_lane.tri64_lane          CLK=clknet_leaf_49_clk_slice_lane3 D=r13_tri64_lane3 QN=r13_lane3_tri64_n
use 50  spare_50_8   SDFHx1   g_lane[3].u_lane.tri64_close_lane    CLK=clknet_leaf_49_clk_slice_lane3 D=r13_tri64_close_lane3 QN=r13_lane3_tri64_close_n
use 50  spare_50_21  INVx2    lane_3_tri64_close_lane              A=r13_lane3_tri64_close_n Y=r13_lane3_tri64_close
use 50  spare_50_23  NOR3x1   lane_3_tris[3:1]_all_ones            A=_001058_ B=_001059_ C=_001060_ Y=r13_lane3_tris_321
use 50  spare_50_4   NOR2x1   lane_3_tris[5:4]_all_ones            A=_001061_ B=_001062_ Y=r13_lane3_tris_54
use 50  spare_50_3   NAND2x1  lane_3_tris[5:1]_not_all_ones        A=r13_lane3_tris_321 B=r13_lane3_tris_54 Y=r13_lane3_tris_51_n
use 50  spare_50_5   AND2x2   lane_3_tris_below_62                 A=_001063_ B=r13_lane3_tris_51_n Y=r13_lane3_tris_lt62
use 50  spare_50_17  OAI22x1  lane_3_tris_63_or_more               A1=r13_lane3_tris_51_n A2=_001057_ B1=_001063_ B2=_001063_ Y=r13_lane3_tris_ge63
use 50  spare_50_11  NAND2x1  lane_3_limit64_inverted              A=r13_lane3_tri64_close B=r13_lane3_tris_ge63 Y=r13_lane3_limit64_n
use 50  spare_50_26  AND2x2   lane_3_r1_last_or_limit64_inverted   A=_012320_ B=r13_lane3_limit64_n Y=r13_lane3_close_reason_n
reconnect _067030_ C _012320_ r13_lane3_close_reason_n
use 50  spare_50_12  NOR2x1   lane_3_tri64_and_tris_62_or_more     A=r13_lane3_tri64_n B=r13_lane3_tris_lt62 Y=r13_lane3_near_limit
use 47  spare_47_16  NAND3x1  lane_3_limit64_wait_inverted         A=r13_lane3_near_limit B=_012200_ C=_038556_ Y=r13_lane3_limit64_wait_n
use 47  spare_47_5   AND2x2   lane_3_vtx_ready_next                A=_044956_ B=r13_lane3_limit64_wait_n Y=r13_lane3_ready_d
reconnect g_lane[3].u_lane.u_input.vtx_ready$_SDFF_PP0_ D _044956_ r13_lane3_ready_d

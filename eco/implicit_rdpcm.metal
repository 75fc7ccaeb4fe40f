# ----------------------------------------------------------------------------
# implicit_rdpcm.metal
# Implicit RDPCM built from spare cells of the final base layers
# ----------------------------------------------------------------------------

# Nets are those of the routed netlist of the final revision's base layers
# (make REVISION=final final). A name with a slash is the net on that pin,
# and @GATE.PIN the net on a pin of a spare that this change maps.

# implicit_rdpcm_enabled, loaded from slice record bit 5 with the other slice
# fields. net4038 and net4039 are those fields' load enable and its
# complement, as they reach skip_rotation's input.
gate flag_next   AOI22x1_ASAP7_75t_R  A1=net4038 A2=eco_record_bit5_n B1=net4039 B2=@flag.QN Y=eco_implicit_rdpcm_next
gate flag        SDFHx1_ASAP7_75t_R   D=eco_implicit_rdpcm_next

# The record register stands in the record store's channel, about 100 um
# from the CU sequencer's logic. Its inverted outputs reach the change
# through spare buffers beside it, since a flip-flop's output over that wire
# broke the slew limit at SS (0.368 ns for 0.32).
gate bit8_buffer BUFx4_ASAP7_75t_R    A=u_cu_sequencer.rec\[8\]$_DFF_P_/QN Y=eco_record_bit8_n near=u_cu_sequencer.rec\[8\]$_DFF_P_
gate bit6_buffer BUFx4_ASAP7_75t_R    A=u_cu_sequencer.rec\[6\]$_DFF_P_/QN Y=eco_record_bit6_n near=u_cu_sequencer.rec\[6\]$_DFF_P_
gate bit5_buffer BUFx2_ASAP7_75t_R    A=u_cu_sequencer.rec\[5\]$_DFF_P_/QN Y=eco_record_bit5_n near=u_cu_sequencer.rec\[5\]$_DFF_P_
gate bit4_buffer BUFx2_ASAP7_75t_R    A=u_cu_sequencer.rec\[4\]$_DFF_P_/QN Y=eco_record_bit4_n near=u_cu_sequencer.rec\[4\]$_DFF_P_

# The mode bit of the block's component: TU record bit 8 for luma, 6 for Cb
# and 4 for Cr, taken inverted from the record register. net3405 and net3573
# are the state decodes of Cb and Cr that the request register's component
# bits load, so the terms stay off its late load enable. They are taken at
# their drivers beside the request logic, because the component bits stand
# at the west end of the south band and their repeaters on that wire are
# weak.
gate chroma_bit  AO22x1_ASAP7_75t_R   A1=net3405 A2=eco_record_bit6_n B1=net3573 B2=eco_record_bit4_n Y=eco_chroma_mode_n
gate luma        NOR2x1_ASAP7_75t_R   A=net3405 B=net3573 Y=eco_luma
gate mode_bit_n  AO21x1_ASAP7_75t_R   A1=eco_luma A2=eco_record_bit8_n B=eco_chroma_mode_n Y=eco_mode_n

# Sign hiding stays on unless the flag, an intra CU and a transform-skip block
# meet the mode bit. _043605_ is the transform-skip value that the request
# register loads, and _043615_ the sign_hiding register's value, which the
# request register takes in its luma and chroma branches through pin A3 of
# _077380_.
gate intra_flag  NOR2x1_ASAP7_75t_R   A=@flag.QN B=u_cu_sequencer.cu_intra$_DFFE_PP_/QN Y=eco_intra_flag
gate intra_skip  NAND2x1_ASAP7_75t_R  A=eco_intra_flag B=_043605_ Y=eco_intra_skip_n
gate hiding      OA21x2_ASAP7_75t_R   A1=eco_intra_skip_n A2=eco_mode_n B=_043615_ Y=eco_sign_hiding
move _077380_/A3 eco_sign_hiding

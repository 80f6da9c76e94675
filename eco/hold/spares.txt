# CTRL.HOLD REGISTER (CLK_FAB)
flop ctrl_hold clk_fab D=ctrl_hold_next Q=ctrl_hold
gate ctrl_hold_write sg13g2_mux2_1 S=@u_ahb_regs.write_select[0]$_DFF_PN0_/Q A0=ctrl_hold A1=ahb_hwdata[7] X=ctrl_hold_next

# Read data bit 7
move _12754_/Y read_data_7_others
gate read_data_7 sg13g2_a21o_1 A1=@u_ahb_regs.read_select[0]$_DFF_PN0_/Q A2=ctrl_hold B1=read_data_7_others X=@_12754_/Y

# CONFIGURATION HANDSHAKE, SOURCE (CLK_FAB)
# The send term is rebuilt with bit 89 in the compare, and the old gate is left driving nothing.
gate config_hold_changed sg13g2_xor2_1 A=ctrl_hold B=config_hold_source X=config_hold_changed
move _13360_/Y config_send_replaced
gate config_send sg13g2_o21ai_1 A1=@_13356_/Y A2=config_hold_changed B1=@_13359_/Y Y=@_13360_/Y
flop config_hold_source clk_fab D=config_hold_source_next Q=config_hold_source
gate config_hold_send sg13g2_mux2_1 S=@_13360_/Y A0=ctrl_hold A1=config_hold_source X=config_hold_source_next

# CONFIGURATION HANDSHAKE, DESTINATION (CLK_CORE)
flop config_hold_staging clk_core D=config_hold_staging_next Q=config_hold_staging
gate config_hold_capture sg13g2_mux2_1 S=@_14664_/Y A0=config_hold_source A1=config_hold_staging X=config_hold_staging_next

# Bit 89 returns to 0 while the fabric side is in reset. An a21o with B1 left on its tie is an AND.
flop core_hold clk_core D=core_hold_next Q=core_hold
gate core_hold_keep sg13g2_a21o_1 A1=@u_counters_core.u_destination_alive_sync.data_out$_DFF_PN0_/Q A2=core_hold X=core_hold_keep
gate core_hold_commit sg13g2_mux2_1 S=@u_config_core.destination_update$_DFF_PN0_/D A0=core_hold_keep A1=config_hold_staging X=core_hold_next

flop core_config_valid clk_core D=core_config_valid_next Q=core_config_valid
gate core_config_valid_set sg13g2_a21o_1 A1=@u_counters_core.u_destination_alive_sync.data_out$_DFF_PN0_/Q A2=core_config_valid B1=@u_config_core.destination_update$_DFF_PN0_/D X=core_config_valid_next

# DECAY SEQUENCER (CLK_CORE)
# Each a21o with A1 and A2 on core_hold is an OR. With both inverted terms forced high, the
# pending decay's next state is 0 while held, so its register needs no gate of its own.
move _13115_/Y decay_request_base_n
gate decay_request_hold sg13g2_a21o_1 A1=core_hold A2=core_hold B1=decay_request_base_n X=@_13115_/Y
move _12315_/Y pending_decay_base_n
gate pending_decay_hold sg13g2_a21o_1 A1=core_hold A2=core_hold B1=pending_decay_base_n X=@_12315_/Y

# MAPPER LINE HOLD (CLK_CORE)
flop line_draw clk_core D=line_draw_next Q=line_draw
gate line_config_draw sg13g2_mux2_1 S=core_hold A0=core_config_valid X=line_config_draw  # A1 tied low
gate word_line_start sg13g2_mux2_1 S=@u_stream.u_fifo.u_read.head_valid$_DFF_PN0_/Q A0=@u_stream.u_fifo.u_read.pin_word[20]$_DFF_PN0_/Q A1=@u_stream.u_fifo.u_read.head_word[20]$_DFFE_PN0P_/Q X=word_line_start
gate draw sg13g2_mux2_1 S=word_line_start A0=line_draw A1=line_config_draw X=draw
gate line_draw_read sg13g2_mux2_1 S=fifo_take_n A0=draw A1=line_draw X=line_draw_next

# Mapper take, at the word valid input of the shared take tree
gate mapper_word_n sg13g2_o21ai_1 A1=@u_stream.u_fifo.u_read.head_valid$_DFF_PN0_/Q A2=@u_stream.u_fifo.u_read.pin_valid$_DFF_PN0_/Q B1=draw Y=mapper_word_n
move _12945_ mapper_word_n @_11890_/Y

# FIFO READ SIDE (CLK_CORE)
# The read side takes word_ready = advance | ~draw where the tree and advance reach it.
gate fifo_word_ready_n sg13g2_a21o_1 A1=@_12942_/Y A2=draw X=fifo_word_ready_n
gate fifo_word_ready sg13g2_inv_2 A=fifo_word_ready_n Y=fifo_word_ready
gate fifo_ready_live sg13g2_nor2_1 A=fifo_word_ready_n B=@_11855_/Y Y=fifo_ready_live
gate fifo_ready_or_flush sg13g2_nand2_1 A=@u_stream.u_fifo.u_read.u_write_alive_sync.data_out$_DFF_PN0_/Q B=fifo_word_ready_n Y=fifo_ready_or_flush
gate fifo_take_n sg13g2_o21ai_1 A1=@u_stream.u_fifo.u_read.head_valid$_DFF_PN0_/Q A2=@u_stream.u_fifo.u_read.pin_valid$_DFF_PN0_/Q B1=fifo_ready_live Y=fifo_take_n
gate fifo_take sg13g2_inv_2 A=fifo_take_n Y=fifo_take

move _21667_ fifo_word_ready @_12941_/Y
move _13433_ fifo_ready_live @_12943_/Y
move _21684_ fifo_ready_or_flush @_21434_/Y
move _12952_ fifo_take_n @_12947_/Y
move _13432_ fifo_take_n @_12947_/Y
move _13436_ fifo_take_n @_12947_/Y
move _21665_ fifo_take @_12945_/Y

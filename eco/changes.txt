# Written by eco/counters.tcl (make eco1): the spare cells that the counters ECO takes and the pins it moves, each with its reason
take     spare_c6_r2_nor2x1_0 (NOR2x1_ASAP7_75t_L)                        valid and last of the output register, from their inverted outputs
connect  spare_c6_r2_nor2x1_0/A spare_c6_r2_low -> _011225_               valid (low) into the flag logic
connect  spare_c6_r2_nor2x1_0/B spare_c6_r2_low -> _011518_               last (low) into the flag logic
connect  spare_c6_r2_nor2x1_0/Y (open) -> eco_valid_last                  valid and last
take     spare_c6_r2_bufx2_0 (BUFx2_ASAP7_75t_L)                          delays form_out_ready for hold at the fast corner
connect  spare_c6_r2_bufx2_0/A spare_c6_r2_low -> net7352                 form_out_ready into its delay buffer
connect  spare_c6_r2_bufx2_0/Y (open) -> eco_ready_delayed                form_out_ready, delayed
take     spare_c6_r2_nand2x1_0 (NAND2x1_ASAP7_75t_L)                      the handshake of a last limb
connect  spare_c6_r2_nand2x1_0/A spare_c6_r2_low -> eco_valid_last        valid and last into the handshake
connect  spare_c6_r2_nand2x1_0/B spare_c6_r2_low -> eco_ready_delayed     form_out_ready into the handshake
connect  spare_c6_r2_nand2x1_0/Y (open) -> eco_last_taken_n               a last limb taken (low)
take     spare_c6_r2_nor2x1_1 (NOR2x1_ASAP7_75t_L)                        the sent flag's next state, cleared by the core reset
connect  spare_c6_r2_nor2x1_1/A spare_c6_r2_low -> eco_last_taken_n       the handshake into the sent flag
connect  spare_c6_r2_nor2x1_1/B spare_c6_r2_low -> net4235                the core reset clears the sent flag
connect  spare_c6_r2_nor2x1_1/Y (open) -> eco_result_sent_next            the sent flag's next state
take     spare_c6_r2_invx1_0 (INVx1_ASAP7_75t_L)                          form_out_error from the error register's inverted output
connect  spare_c6_r2_invx1_0/A spare_c6_r2_low -> _011512_                error (low) into the error flag logic
connect  spare_c6_r2_invx1_0/Y (open) -> eco_result_error                 form_out_error
take     spare_c6_r2_nand2x1_1 (NAND2x1_ASAP7_75t_L)                      a last limb with its error taken (low)
connect  spare_c6_r2_nand2x1_1/A spare_c6_r2_low -> eco_result_sent_next  the sent flag's next state into the error flag
connect  spare_c6_r2_nand2x1_1/B spare_c6_r2_low -> eco_result_error      form_out_error into the error flag
connect  spare_c6_r2_nand2x1_1/Y (open) -> eco_result_error_sent_next_n   the error flag's next state (low)
take     spare_c6_r2_invx1_1 (INVx1_ASAP7_75t_L)                          the error flag's next state
connect  spare_c6_r2_invx1_1/A spare_c6_r2_low -> eco_result_error_sent_next_n the error flag's next state (low)
connect  spare_c6_r2_invx1_1/Y (open) -> eco_result_error_sent_next       the error flag's next state
take     spare_c6_r2_sdfhx1_0 (SDFHx1_ASAP7_75t_L)                        the sent flag, result_sent
connect  spare_c6_r2_sdfhx1_0/D spare_c6_r2_low -> eco_result_sent_next   the sent flag's next state, in place of the tie
take     spare_c6_r2_sdfhx1_1 (SDFHx1_ASAP7_75t_L)                        the error flag, result_error_sent
connect  spare_c6_r2_sdfhx1_1/D spare_c6_r2_low -> eco_result_error_sent_next the error flag's next state, in place of the tie
take     spare_c6_r2_bufx4_0 (BUFx4_ASAP7_75t_L)                          drives the sent flag across the block
connect  spare_c6_r2_bufx4_0/A spare_c6_r2_low -> scan_net_75282          the sent flag (low) into its buffer
connect  spare_c6_r2_bufx4_0/Y (open) -> eco_result_sent_n                the sent flag (low) to the counters
take     spare_c6_r2_bufx4_1 (BUFx4_ASAP7_75t_L)                          drives the error flag across the block
connect  spare_c6_r2_bufx4_1/A spare_c6_r2_low -> scan_net_75283          the error flag (low) into its buffer
connect  spare_c6_r2_bufx4_1/Y (open) -> eco_result_error_sent_n          the error flag (low) to the counters
connect  _107311_/A net9143 -> eco_result_sent_n                          sent_event takes the sent flag in place of the send event
take     spare_c0_r1_nor2x1_0 (NOR2x1_ASAP7_75t_L)                        error_event's next state, cleared by the core reset
connect  spare_c0_r1_nor2x1_0/A spare_c0_r1_low -> eco_result_error_sent_n the error flag (low) into error_event's next state
connect  spare_c0_r1_nor2x1_0/B spare_c0_r1_low -> net4229                the core reset clears error_event, as it clears sent_event
cut      u_sequencer\/u_config\/error_event$_SDFF_PP0_/D from _055964_    error_event leaves the send event's error term
connect  spare_c0_r1_nor2x1_0/Y (open) -> eco_error_event_next            error_event's next state
connect  u_sequencer\/u_config\/error_event$_SDFF_PP0_/D (open) -> eco_error_event_next error_event takes the error flag

// Release 1.5 edit of the control core's reply registers
module reply_edit (addr, write, memory_reply, data_old, error_old, clip0, clip1, clip2, clip3,
    data_new, error_new);
  input [11:0] addr;
  input write;
  input memory_reply;
  input [15:0] data_old;
  input error_old;
  input [15:0] clip0;
  input [15:0] clip1;
  input [15:0] clip2;
  input [15:0] clip3;
  output [15:0] data_new;
  output error_new;

  // decode CLIP (0x009 to 0x00C) and ID (0x000) of a register read
  sg13g2_nor4_1 high_zero_a (.A(addr[11]), .B(addr[10]), .C(addr[9]), .D(addr[8]), .Y(zero_11_8));
  sg13g2_nor4_1 high_zero_b (.A(addr[7]), .B(addr[6]), .C(addr[5]), .D(addr[4]), .Y(zero_7_4));
  sg13g2_nor4_1 low_zero (.A(addr[3]), .B(addr[2]), .C(addr[1]), .D(addr[0]), .Y(zero_3_0));
  sg13g2_or2_1 low_any (.A(addr[1]), .B(addr[0]), .X(any_1_0));
  sg13g2_nor2_1 low_none (.A(addr[1]), .B(addr[0]), .Y(none_1_0));
  sg13g2_mux2_1 low_clip (.A0(any_1_0), .A1(none_1_0), .S(addr[2]), .X(clip_2_0));
  sg13g2_nor2_1 register_read (.A(write), .B(memory_reply), .Y(read));
  sg13g2_and4_1 clip_decode (.A(zero_11_8), .B(zero_7_4), .C(addr[3]), .D(clip_2_0), .X(clip_address));
  sg13g2_and2_1 clip_select (.A(clip_address), .B(read), .X(clip_read));
  sg13g2_and4_1 id_select (.A(zero_11_8), .B(zero_7_4), .C(zero_3_0), .D(read), .X(id_read));

  // select IF 0 to 3 at 0x009, 0x00A, 0x00B and 0x00C
  sg13g2_mux4_1 clip_mux_0 (.A0(clip3[0]), .A1(clip0[0]), .A2(clip1[0]), .A3(clip2[0]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_0));
  sg13g2_mux4_1 clip_mux_1 (.A0(clip3[1]), .A1(clip0[1]), .A2(clip1[1]), .A3(clip2[1]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_1));
  sg13g2_mux4_1 clip_mux_2 (.A0(clip3[2]), .A1(clip0[2]), .A2(clip1[2]), .A3(clip2[2]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_2));
  sg13g2_mux4_1 clip_mux_3 (.A0(clip3[3]), .A1(clip0[3]), .A2(clip1[3]), .A3(clip2[3]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_3));
  sg13g2_mux4_1 clip_mux_4 (.A0(clip3[4]), .A1(clip0[4]), .A2(clip1[4]), .A3(clip2[4]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_4));
  sg13g2_mux4_1 clip_mux_5 (.A0(clip3[5]), .A1(clip0[5]), .A2(clip1[5]), .A3(clip2[5]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_5));
  sg13g2_mux4_1 clip_mux_6 (.A0(clip3[6]), .A1(clip0[6]), .A2(clip1[6]), .A3(clip2[6]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_6));
  sg13g2_mux4_1 clip_mux_7 (.A0(clip3[7]), .A1(clip0[7]), .A2(clip1[7]), .A3(clip2[7]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_7));
  sg13g2_mux4_1 clip_mux_8 (.A0(clip3[8]), .A1(clip0[8]), .A2(clip1[8]), .A3(clip2[8]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_8));
  sg13g2_mux4_1 clip_mux_9 (.A0(clip3[9]), .A1(clip0[9]), .A2(clip1[9]), .A3(clip2[9]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_9));
  sg13g2_mux4_1 clip_mux_10 (.A0(clip3[10]), .A1(clip0[10]), .A2(clip1[10]), .A3(clip2[10]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_10));
  sg13g2_mux4_1 clip_mux_11 (.A0(clip3[11]), .A1(clip0[11]), .A2(clip1[11]), .A3(clip2[11]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_11));
  sg13g2_mux4_1 clip_mux_12 (.A0(clip3[12]), .A1(clip0[12]), .A2(clip1[12]), .A3(clip2[12]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_12));
  sg13g2_mux4_1 clip_mux_13 (.A0(clip3[13]), .A1(clip0[13]), .A2(clip1[13]), .A3(clip2[13]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_13));
  sg13g2_mux4_1 clip_mux_14 (.A0(clip3[14]), .A1(clip0[14]), .A2(clip1[14]), .A3(clip2[14]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_14));
  sg13g2_mux4_1 clip_mux_15 (.A0(clip3[15]), .A1(clip0[15]), .A2(clip1[15]), .A3(clip2[15]), .S0(addr[0]), .S1(addr[1]), .X(clip_bit_15));

  // A CLIP or ID read replaces the reply's bit, so that the start's logic
  // passes only one more gate. ID reads the mask revision 0x04.
  sg13g2_or2_1 replace_select (.A(clip_read), .B(id_read), .X(replace));
  sg13g2_and2_1 value_0 (.A(clip_bit_0), .B(clip_read), .X(value_0));
  sg13g2_and2_1 value_1 (.A(clip_bit_1), .B(clip_read), .X(value_1));
  sg13g2_a21o_1 value_2 (.A1(clip_bit_2), .A2(clip_read), .B1(id_read), .X(value_2));
  sg13g2_mux2_1 reply_0 (.A0(data_old[0]), .A1(value_0), .S(replace), .X(data_new[0]));
  sg13g2_mux2_1 reply_1 (.A0(data_old[1]), .A1(value_1), .S(replace), .X(data_new[1]));
  sg13g2_mux2_1 reply_2 (.A0(data_old[2]), .A1(value_2), .S(replace), .X(data_new[2]));

  // add the selected CLIP bit to the other reply bits, which a CLIP read
  // finds at 0
  sg13g2_a21o_1 reply_3 (.A1(clip_bit_3), .A2(clip_read), .B1(data_old[3]), .X(data_new[3]));
  sg13g2_a21o_1 reply_4 (.A1(clip_bit_4), .A2(clip_read), .B1(data_old[4]), .X(data_new[4]));
  sg13g2_a21o_1 reply_5 (.A1(clip_bit_5), .A2(clip_read), .B1(data_old[5]), .X(data_new[5]));
  sg13g2_a21o_1 reply_6 (.A1(clip_bit_6), .A2(clip_read), .B1(data_old[6]), .X(data_new[6]));
  sg13g2_a21o_1 reply_7 (.A1(clip_bit_7), .A2(clip_read), .B1(data_old[7]), .X(data_new[7]));
  sg13g2_a21o_1 reply_8 (.A1(clip_bit_8), .A2(clip_read), .B1(data_old[8]), .X(data_new[8]));
  sg13g2_a21o_1 reply_9 (.A1(clip_bit_9), .A2(clip_read), .B1(data_old[9]), .X(data_new[9]));
  sg13g2_a21o_1 reply_10 (.A1(clip_bit_10), .A2(clip_read), .B1(data_old[10]), .X(data_new[10]));
  sg13g2_a21o_1 reply_11 (.A1(clip_bit_11), .A2(clip_read), .B1(data_old[11]), .X(data_new[11]));
  sg13g2_a21o_1 reply_12 (.A1(clip_bit_12), .A2(clip_read), .B1(data_old[12]), .X(data_new[12]));
  sg13g2_a21o_1 reply_13 (.A1(clip_bit_13), .A2(clip_read), .B1(data_old[13]), .X(data_new[13]));
  sg13g2_a21o_1 reply_14 (.A1(clip_bit_14), .A2(clip_read), .B1(data_old[14]), .X(data_new[14]));
  sg13g2_a21o_1 reply_15 (.A1(clip_bit_15), .A2(clip_read), .B1(data_old[15]), .X(data_new[15]));

  // a CLIP read is no longer an error
  sg13g2_nor2b_1 reply_error (.A(clip_read), .B_N(error_old), .Y(error_new));
endmodule

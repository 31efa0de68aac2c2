// Boxes of the proof of lane mutant 2. A box's inputs become outputs of each design, which the miter compares,
// and its outputs become inputs, which both designs share.
(* blackbox *) module pins_256x128 (input ce, input we, input [7:0] addr, input [127:0] wd, output [127:0] rd);
endmodule
(* blackbox *) module pins_256x64 (input ce, input we, input [7:0] addr, input [63:0] wd, output [63:0] rd);
endmodule
(* blackbox *) module pins_128x64 (input wen, input [6:0] waddr, input [63:0] wmask, input [63:0] wdata, input ren,
                                   input [6:0] raddr, output [63:0] rdata);
endmodule
(* blackbox *) module stager_box (input rst_n, input beat_valid, input [63:0] beat_data, input [2:0] beat_user,
                                  input beat_last, input head_release, output beat_ready, output head_full,
                                  output [1:0] head_slot, output [63:1] head_mask, output [1:0] head_comp,
                                  output head_first, output head_last, output head_frame, output stager_idle,
                                  output [2303:0] table_now);
endmodule
(* blackbox *) module scanner_box (input rst_n, input head_full, input [1:0] head_slot, input [63:1] head_mask,
                                   input [1:0] head_comp, input head_first, input head_last, input head_frame,
                                   input bank_available, output head_release, output bank_claim,
                                   output [1:0] fetch_slot, output [5:0] fetch_pos, output sym_valid,
                                   output [21:0] sym_data, output scanner_idle);
endmodule
(* blackbox *) module junk_box (output [21:0] sym_data);
endmodule

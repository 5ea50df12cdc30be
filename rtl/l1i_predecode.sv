// Length and branch bits of one 32-byte block, each parcel decoded on its own
module l1i_predecode (
  input  logic [255:0] block,
  output logic [15:0]  length,
  output logic [15:0]  branch
);

  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR   = 7'b1100111;

  for (genvar i = 0; i < 16; i++) begin : g_parcel
    logic [15:0] parcel;
    logic        wide;
    logic        wide_branch;
    logic        compressed_branch;
    logic        compressed_jump_register;

    assign parcel = block[16*i +: 16];

    // 32-bit forms
    assign wide = parcel[1:0] == 2'b11;
    assign wide_branch = parcel[6:0] == OPCODE_BRANCH
                      || parcel[6:0] == OPCODE_JAL
                      || (parcel[6:0] == OPCODE_JALR && parcel[14:12] == 3'b000);

    // C.J, C.BEQZ, C.BNEZ
    assign compressed_branch = parcel[1:0] == 2'b01
                            && (parcel[15:13] == 3'b101 || parcel[15:13] == 3'b110 || parcel[15:13] == 3'b111);

    // C.JR, C.JALR; rs1 of zero is reserved or C.EBREAK
    assign compressed_jump_register = parcel[1:0] == 2'b10
                                   && parcel[15:13] == 3'b100
                                   && parcel[11:7] != 5'd0
                                   && parcel[6:2] == 5'd0;

    assign length[i] = wide;
    assign branch[i] = wide_branch || compressed_branch || compressed_jump_register;
  end

endmodule

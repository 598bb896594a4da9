// Correction-field CRC patch

module crc_patch (
  input  logic [63:0] field_change,
  output logic [31:0] crc_change
);

  // The message CRC is affine in its bytes, so a change of the correction
  // field (slot bytes 8 to 15, followed by 44 bytes up to the CRC) changes
  // the CRC by a fixed linear map of the XOR of old and new field. The map is
  // built here from the reflected CRC-32 register with a zero start. Output
  // bits are in the order of frame word 12 bits 31:0, where slot byte 60
  // (CRC bits 7:0) is the most significant byte.
  localparam int FIELD_BYTES = 8;
  localparam int TRAILING_BYTES = 44;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] field_column(input int field_bit);
    logic [63:0] field;
    logic [31:0] crc;
    logic [7:0]  data_byte;
    field = 64'd1 << field_bit;
    crc = 32'd0;
    for (int byte_index = 0; byte_index < FIELD_BYTES + TRAILING_BYTES; byte_index++) begin
      data_byte = (byte_index < FIELD_BYTES) ? field[63 - 8 * byte_index -: 8] : 8'd0;
      crc = crc ^ {24'd0, data_byte};
      for (int step = 0; step < 8; step++) begin
        crc = crc[0] ? ((crc >> 1) ^ POLYNOMIAL) : (crc >> 1);
      end
    end
    field_column = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  function automatic logic [32*64-1:0] build_map();
    logic [31:0] column;
    logic [32*64-1:0] map;
    map = '0;
    for (int field_bit = 0; field_bit < 64; field_bit++) begin
      column = field_column(field_bit);
      for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
        map[crc_bit * 64 + field_bit] = column[crc_bit];
      end
    end
    build_map = map;
  endfunction

  localparam logic [32*64-1:0] MAP = build_map();

  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : g_bit
    assign crc_change[crc_bit] = ^(field_change & MAP[crc_bit * 64 +: 64]);
  end

endmodule

// ============================================================================
// link_crc.sv  CRC-32 of a link flit and its control fields
// ============================================================================

module link_crc (
    input  logic [272:0] message,
    output logic [31:0]  crc
);

    localparam int          MESSAGE_BITS = 273;
    localparam logic [31:0] POLYNOMIAL   = 32'h04C1_1DB7;

    // One register step with a zero message bit
    function automatic logic [31:0] shift_step(input logic [31:0] state);
        return {state[30:0], 1'b0} ^ (state[31] ? POLYNOMIAL : 32'd0);
    endfunction

    // Message bit j, counted from the last one taken in, adds the polynomial stepped j times.
    // Bit MESSAGE_BITS of a row is its constant term: the 0xFFFFFFFF start value stepped
    // over the whole message, then the final inversion.
    function automatic logic [MESSAGE_BITS:0] crc_row(input logic [4:0] row);
        logic [MESSAGE_BITS:0] mask;
        logic [31:0]           column;
        logic [31:0]           start;
        column = POLYNOMIAL;
        start  = 32'hFFFF_FFFF;
        for (int position = 0; position < MESSAGE_BITS; position++) begin
            mask[position] = column[row];
            column         = shift_step(column);
            start          = shift_step(start);
        end
        mask[MESSAGE_BITS] = ~start[row];
        return mask;
    endfunction

    for (genvar row = 0; row < 32; row++) begin : g_row
        localparam logic [MESSAGE_BITS:0] MASK = crc_row(5'(row));
        assign crc[row] = ^(message & MASK[MESSAGE_BITS - 1:0]) ^ MASK[MESSAGE_BITS];
    end

endmodule

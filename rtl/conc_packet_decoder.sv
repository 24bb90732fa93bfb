// Downlink packet decoder. It follows the bytes from the FIFO through read and
// write packets and turns each into one request to the registers: a read at
// its marker, a write at its low nibble, or a cut when a write packet breaks
// off. A read marker that cuts a write packet leaves its read pending until
// the cut's reply has been taken.
module conc_packet_decoder (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       byte_valid,
    input  logic [7:0] byte_data,
    input  logic       reply_ready,
    output logic       request_read,
    output logic       request_write,
    output logic       request_cut,
    output logic [5:0] request_address,
    output logic [7:0] request_data
);

    typedef enum logic [1:0] {
        OUTSIDE     = 2'd0,
        HIGH_NIBBLE = 2'd1,
        LOW_NIBBLE  = 2'd2
    } packet_state_t;

    packet_state_t state;
    logic [5:0]    address;
    logic [3:0]    high_nibble;
    logic          read_pending;
    logic          decoding;
    logic          is_marker;
    logic          is_write_marker;
    logic          is_read_marker;
    logic          is_payload;
    logic          in_write;
    logic          marker_read;
    logic          cut_by_read;

    // Byte classes
    assign decoding = byte_valid & ~clear;
    assign is_marker = byte_data[7];
    assign is_write_marker = byte_data[7] & byte_data[6];
    assign is_read_marker = byte_data[7] & ~byte_data[6];
    assign is_payload = byte_data[7:4] == 4'b0100;
    assign in_write = state != OUTSIDE;

    // Requests
    assign marker_read = decoding & ~in_write & is_read_marker;
    assign cut_by_read = decoding & in_write & is_read_marker;
    assign request_read = marker_read | (read_pending & reply_ready);
    assign request_write = decoding & (state == LOW_NIBBLE) & is_payload;
    assign request_cut = decoding & in_write & ~is_payload;
    assign request_address = marker_read ? byte_data[5:0] : address;
    assign request_data = {high_nibble, byte_data[3:0]};

    // Packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OUTSIDE;
        end else if (clear) begin
            state <= OUTSIDE;
        end else if (decoding) begin
            if (is_write_marker) begin
                state <= HIGH_NIBBLE;
            end else if (state == HIGH_NIBBLE && is_payload) begin
                state <= LOW_NIBBLE;
            end else begin
                state <= OUTSIDE;
            end
        end
    end

    // Address and high nibble
    always_ff @(posedge clk) begin
        if (decoding && is_marker) begin
            address <= byte_data[5:0];
        end
        if (decoding && state == HIGH_NIBBLE && is_payload) begin
            high_nibble <= byte_data[3:0];
        end
    end

    // The bunch-side clear leaves a pending read alone, because its marker was
    // decoded before the clear and its read must still be carried out.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= cut_by_read | (read_pending & ~reply_ready);
        end
    end

    // Bytes are at least three cycles apart and a reply is taken within two
    // cycles, so a pending read is always gone before the next byte.
    assert property (@(posedge clk) disable iff (!rst_n) !(byte_valid && read_pending));

endmodule

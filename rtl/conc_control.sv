// Downlink and configuration unit. Bytes from the downlink pins cross from
// bx_clk into clk through a small FIFO, the packet decoder turns them into
// register requests, and the registers answer each with one reply frame.
// The bunch domain has its own reset, seen by the core only as a synchronous
// clear of the FIFO read side and the decoder.
module conc_control (
    input  logic            clk,
    input  logic            core_rst_n,
    input  logic            rst_n,
    input  logic            bx_clk,
    input  logic            bx_rst_n,
    input  logic            test_mode,
    input  logic            scan_en,
    input  logic [7:0]      downlink_data,
    output logic [7:0]      chip_enable,
    output logic [7:0]      chip_enable_next,
    output logic [7:0]      read_depth,
    output logic [2:0]      window,
    output logic [3:0]      bend_threshold,
    output logic [6:0][3:0] offsets,
    output logic            resync,
    input  logic [7:0]      error_inc,
    input  logic [7:0]      late_inc,
    input  logic [7:0]      lost_flags,
    input  logic            overflow_valid,
    input  logic [5:0]      overflow_amount,
    output logic            reply_valid,
    output logic [63:0]     reply_frame,
    input  logic            reply_taken
);

    logic       bunch_rst_n;
    logic       bunch_rst_core_n;
    logic       downlink_clear;
    logic       write_enable;
    logic [7:0] write_data;
    logic       byte_valid;
    logic [7:0] byte_data;
    logic       reply_ready;
    logic       request_read;
    logic       request_write;
    logic       request_cut;
    logic [5:0] request_address;
    logic [7:0] request_data;

    // Bunch-domain reset, held by either reset port
    conc_reset_sync u_bunch_reset_sync (
        .clk         (bx_clk),
        .async_rst_n (rst_n & bx_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (bunch_rst_n)
    );

    // The core copy is taken from the bunch-domain reset, not from the bx_rst_n
    // pin. That reset lasts until the second bx_clk edge after release, so even
    // a short pulse on the pin reaches the core, and it always falls before the
    // write pointer that it clears.
    conc_sync u_bunch_reset_core_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .async_in (bunch_rst_n),
        .sync_out (bunch_rst_core_n)
    );

    // Read-side and decoder clear
    assign downlink_clear = test_mode ? ~bunch_rst_n : ~bunch_rst_core_n;

    // Byte capture
    conc_downlink_capture u_capture (
        .bx_clk        (bx_clk),
        .bunch_rst_n   (bunch_rst_n),
        .downlink_data (downlink_data),
        .write_enable  (write_enable),
        .write_data    (write_data)
    );

    // Crossing into clk
    conc_async_fifo u_fifo (
        .write_clk    (bx_clk),
        .write_rst_n  (bunch_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .read_clk     (clk),
        .read_rst_n   (core_rst_n),
        .read_clear   (downlink_clear),
        .read_valid   (byte_valid),
        .read_data    (byte_data)
    );

    // Packets
    conc_packet_decoder u_decoder (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .clear           (downlink_clear),
        .byte_valid      (byte_valid),
        .byte_data       (byte_data),
        .reply_ready     (reply_ready),
        .request_read    (request_read),
        .request_write   (request_write),
        .request_cut     (request_cut),
        .request_address (request_address),
        .request_data    (request_data)
    );

    // Registers and replies
    conc_config u_config (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .request_read    (request_read),
        .request_write   (request_write),
        .request_cut     (request_cut),
        .request_address (request_address),
        .request_data    (request_data),
        .reply_ready     (reply_ready),
        .reply_valid     (reply_valid),
        .reply_frame     (reply_frame),
        .reply_taken     (reply_taken),
        .chip_enable     (chip_enable),
        .chip_enable_next (chip_enable_next),
        .read_depth      (read_depth),
        .window          (window),
        .bend_threshold  (bend_threshold),
        .offsets         (offsets),
        .resync          (resync),
        .error_inc       (error_inc),
        .late_inc        (late_inc),
        .lost_flags      (lost_flags),
        .overflow_valid  (overflow_valid),
        .overflow_amount (overflow_amount)
    );

endmodule

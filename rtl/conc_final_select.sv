// Best four of the sixteen group outputs, with the overflow of the bunch. A
// transit register carries the group outputs across the block first. Each
// group list is already in key order, so an entry's rank is its place in its
// own list plus the lower keys it finds in the three other lists, and those
// counts come straight from the comparisons as thermometers.
module conc_final_select #(
    parameter int SLOT_BITS = 3
) (
    input  logic                           clk,
    input  logic                           scan_en,
    input  logic                           group_valid,
    input  logic                           transit_valid,
    input  logic [3:0][3:0]                pick_valid,
    input  logic [3:0][3:0][SLOT_BITS+3:0] pick_key,
    input  logic [3:0][3:0][7:0]           pick_address,
    input  logic [3:0][3:0][3:0]           pick_bend,
    input  logic [3:0][3:0]                survivors,
    output logic [3:0][14:0]               stub,
    output logic [2:0]                     stub_count,
    output logic [5:0]                     overflow_amount
);

    // Stage clocks
    logic transit_clk;
    logic final_clk;

    conc_clock_gate u_transit_gate (
        .clk       (clk),
        .enable    (group_valid),
        .scan_en   (scan_en),
        .gated_clk (transit_clk)
    );

    conc_clock_gate u_final_gate (
        .clk       (clk),
        .enable    (transit_valid),
        .scan_en   (scan_en),
        .gated_clk (final_clk)
    );

    // Transit register
    logic [3:0][3:0]                entry_valid;
    logic [3:0][3:0][SLOT_BITS+3:0] entry_key;
    logic [3:0][3:0][7:0]           entry_address;
    logic [3:0][3:0][3:0]           entry_bend;
    logic [3:0][3:0]                group_survivors;

    always_ff @(posedge transit_clk) begin
        entry_valid <= pick_valid;
        entry_key <= pick_key;
        entry_address <= pick_address;
        entry_bend <= pick_bend;
        group_survivors <= survivors;
    end

    // Lower keys in the other groups
    // Each key is compared once per pair, and the reverse order is its
    // complement, because no two valid stubs share a key.
    logic [3:0][3:0][3:0][3:0] below;

    always_comb begin
        below = '0;
        for (int g = 0; g < 4; g++) begin
            for (int o = g + 1; o < 4; o++) begin
                for (int s = 0; s < 4; s++) begin
                    for (int t = 0; t < 4; t++) begin
                        below[g][s][o][t] = entry_key[o][t] < entry_key[g][s];
                        below[o][t][g][s] = ~below[g][s][o][t];
                    end
                end
            end
        end
    end

    // Counts of lower keys as thermometers
    // Each group list is sorted with its valid entries first, so the entries
    // of list o below a key form a prefix, and its length is a thermometer.
    logic [3:0][3:0][3:0][4:0] fewer;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            for (int s = 0; s < 4; s++) begin
                for (int o = 0; o < 4; o++) begin
                    fewer[g][s][o][0] = 1'b1;
                    for (int t = 0; t < 4; t++) begin
                        fewer[g][s][o][t + 1] = (o != g) && entry_valid[o][t] && below[g][s][o][t];
                    end
                end
            end
        end
    end

    function automatic logic exactly(input logic [4:0] thermometer, input int count);
        if (count == 4) begin
            return thermometer[4];
        end
        return thermometer[count] & ~thermometer[count + 1];
    endfunction

    // Final rank of each entry
    // Entry s of list g lands in frame slot t when the other three lists
    // hold exactly t - s lower keys between them.
    logic [3:0][3:0][3:0] lands;

    always_comb begin
        lands = '0;
        for (int g = 0; g < 4; g++) begin
            for (int s = 0; s < 4; s++) begin
                for (int t = s; t < 4; t++) begin
                    for (int a = 0; a <= t - s; a++) begin
                        for (int b = 0; a + b <= t - s; b++) begin
                            lands[g][s][t] = lands[g][s][t] | (exactly(fewer[g][s][(g + 1) % 4], a) & exactly(fewer[g][s][(g + 2) % 4], b) & exactly(fewer[g][s][(g + 3) % 4], t - s - a - b));
                        end
                    end
                end
            end
        end
    end

    // Frame slots in key order
    logic [3:0][14:0] next_stub;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            next_stub[t] = 15'd0;
            for (int g = 0; g < 4; g++) begin
                for (int s = 0; s <= t; s++) begin
                    next_stub[t] = next_stub[t] | ({15{entry_valid[g][s] & lands[g][s][t]}} & {entry_key[g][s][SLOT_BITS+2:SLOT_BITS], entry_address[g][s], entry_bend[g][s]});
                end
            end
        end
    end

    // Stub count and overflow
    logic [5:0] total;
    logic [2:0] next_count;
    logic [5:0] next_overflow;

    always_comb begin
        total = 6'd0;
        for (int g = 0; g < 4; g++) begin
            total = total + 6'(group_survivors[g]);
        end
        next_count = (total > 6'd4) ? 3'd4 : total[2:0];
        next_overflow = (total > 6'd4) ? total - 6'd4 : 6'd0;
    end

    // Final stage register
    always_ff @(posedge final_clk) begin
        stub <= next_stub;
        stub_count <= next_count;
        overflow_amount <= next_overflow;
    end

endmodule

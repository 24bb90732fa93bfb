// Best four stubs of one selector group. Group g takes the chip stubs of
// chips 2g and 2g+1 and the stubs of finders 2g and 2g+1 (group 3 has finder
// 6 only). Every entry counts the valid entries with a lower key, and the
// entry whose count is s goes to output s, so the outputs leave in key order.
module conc_group_select #(
    parameter int BOUNDARY_STUBS = 2,
    parameter int GROUP = 0,
    parameter int FINDERS = 2,
    parameter int SLOT_BITS = 3
) (
    input  logic                                        clk,
    input  logic                                        scan_en,
    input  logic                                        filter_valid,
    input  logic [1:0][2:0]                             chip_valid,
    input  logic [1:0][2:0]                             chip_class,
    input  logic [1:0][2:0][7:0]                        chip_address,
    input  logic [1:0][2:0][3:0]                        chip_bend,
    input  logic [FINDERS-1:0][BOUNDARY_STUBS-1:0]      finder_valid,
    input  logic [FINDERS-1:0][BOUNDARY_STUBS-1:0]      finder_class,
    input  logic [FINDERS-1:0][BOUNDARY_STUBS-1:0]      finder_upper,
    input  logic [FINDERS-1:0][BOUNDARY_STUBS-1:0][7:0] finder_address,
    input  logic [FINDERS-1:0][BOUNDARY_STUBS-1:0][3:0] finder_bend,
    output logic [3:0]                                  pick_valid,
    output logic [3:0][SLOT_BITS+3:0]                   pick_key,
    output logic [3:0][7:0]                             pick_address,
    output logic [3:0][3:0]                             pick_bend,
    output logic [3:0]                                  survivors
);

    localparam int ENTRIES = 6 + FINDERS * BOUNDARY_STUBS;

    // Stage clock
    logic group_clk;

    conc_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (filter_valid),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    // Entries and keys
    logic [ENTRIES-1:0]                entry_valid;
    logic [ENTRIES-1:0][SLOT_BITS+3:0] entry_key;
    logic [ENTRIES-1:0][7:0]           entry_address;
    logic [ENTRIES-1:0][3:0]           entry_bend;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int j = 0; j < 3; j++) begin
                entry_valid[3*c + j] = chip_valid[c][j];
                entry_key[3*c + j] = {chip_class[c][j], 3'(2*GROUP + c), SLOT_BITS'(j)};
                entry_address[3*c + j] = chip_address[c][j];
                entry_bend[3*c + j] = chip_bend[c][j];
            end
        end

        for (int f = 0; f < FINDERS; f++) begin
            for (int i = 0; i < BOUNDARY_STUBS; i++) begin
                entry_valid[6 + f*BOUNDARY_STUBS + i] = finder_valid[f][i];
                if (finder_upper[f][i]) begin
                    entry_key[6 + f*BOUNDARY_STUBS + i] = {finder_class[f][i], 3'(2*GROUP + f + 1), SLOT_BITS'(3 + i)};
                end else begin
                    entry_key[6 + f*BOUNDARY_STUBS + i] = {finder_class[f][i], 3'(2*GROUP + f), SLOT_BITS'(6 + i)};
                end
                entry_address[6 + f*BOUNDARY_STUBS + i] = finder_address[f][i];
                entry_bend[6 + f*BOUNDARY_STUBS + i] = finder_bend[f][i];
            end
        end
    end

    // Rank by counting lower keys
    // Each pair is compared once. The reverse order is the complement,
    // because no two valid stubs share a key.
    logic [ENTRIES-1:0][ENTRIES-1:0] below;
    logic [ENTRIES-1:0][ENTRIES-1:0] lower;
    logic [ENTRIES-1:0][3:0]         rank;

    always_comb begin
        below = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            for (int o = e + 1; o < ENTRIES; o++) begin
                below[e][o] = entry_key[o] < entry_key[e];
                below[o][e] = ~below[e][o];
            end
        end

        for (int e = 0; e < ENTRIES; e++) begin
            for (int o = 0; o < ENTRIES; o++) begin
                lower[e][o] = entry_valid[o] & below[e][o];
            end
            rank[e] = 4'd0;
            for (int o = 0; o < ENTRIES; o++) begin
                rank[e] = rank[e] + 4'(lower[e][o]);
            end
        end
    end

    // Four outputs in key order
    logic [3:0][ENTRIES-1:0]   choose;
    logic [3:0]                next_valid;
    logic [3:0][SLOT_BITS+3:0] next_key;
    logic [3:0][7:0]           next_address;
    logic [3:0][3:0]           next_bend;
    logic [3:0]                next_survivors;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            next_key[s] = '0;
            next_address[s] = 8'd0;
            next_bend[s] = 4'd0;
            for (int e = 0; e < ENTRIES; e++) begin
                choose[s][e] = entry_valid[e] & (rank[e] == 4'(s));
                next_key[s] = next_key[s] | ({(SLOT_BITS + 4){choose[s][e]}} & entry_key[e]);
                next_address[s] = next_address[s] | ({8{choose[s][e]}} & entry_address[e]);
                next_bend[s] = next_bend[s] | ({4{choose[s][e]}} & entry_bend[e]);
            end
            next_valid[s] = |choose[s];
        end

        next_survivors = 4'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            next_survivors = next_survivors + 4'(entry_valid[e]);
        end
    end

    // Group stage register
    always_ff @(posedge group_clk) begin
        pick_valid <= next_valid;
        pick_key <= next_key;
        pick_address <= next_address;
        pick_bend <= next_bend;
        survivors <= next_survivors;
    end

endmodule

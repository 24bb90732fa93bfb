// Centres of the complete clusters in a twelve-position strip view
module conc_cluster_centre (
    input  logic [11:0] view,
    output logic [20:2] centre
);

    always_comb begin
        centre = '0;

        // One strip
        for (int p = 1; p <= 10; p++) begin
            centre[2*p] = view[p] & ~view[p-1] & ~view[p+1];
        end

        // Two strips
        for (int p = 1; p <= 9; p++) begin
            centre[2*p+1] = view[p] & view[p+1] & ~view[p-1] & ~view[p+2];
        end

        // Three strips
        for (int p = 1; p <= 8; p++) begin
            centre[2*p+2] = centre[2*p+2] | (view[p] & view[p+1] & view[p+2] & ~view[p-1] & ~view[p+3]);
        end
    end

endmodule

// kept as a module of its own through synthesis, so that the four copies cannot be merged
(* keep_hierarchy *)
module coarse_counter (
    input  logic        clk,
    input  logic        rst_n,
    output logic [11:0] count
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + 1'b1;
        end
    end

endmodule

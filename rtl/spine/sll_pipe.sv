// Register pipeline without reset
module sll_pipe #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage [STAGES];

    // Shift one stage a cycle
    // The stages have no reset. A reset of at least STAGES cycles at the source clears them.
    always_ff @(posedge clk) begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
            stage[i] <= stage[i-1];
        end
    end

    assign q = stage[STAGES-1];

endmodule

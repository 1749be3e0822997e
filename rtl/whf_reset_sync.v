// Two-flop reset synchronizer, bypassed in test mode
module whf_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

reg first_stage;
reg second_stage;

always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
    end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
    end
end

// In test mode the reset bypasses both flops, which are scan flops in shift
assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule

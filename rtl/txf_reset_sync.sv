// Reset synchroniser: asynchronous assertion, release after two edges. In the
// test modes the flops and the output take test_rst_n, the reset pin of the
// synchroniser's own clock domain, so that no pin reaches another domain.
module txf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic sync_first;
  logic sync_second;

  assign clear_n = test_mode ? test_rst_n : rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Scan controls the reset from the pin
  assign rst_sync_n = test_mode ? test_rst_n : sync_second;

endmodule

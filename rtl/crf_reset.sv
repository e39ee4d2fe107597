// Reset pipeline from the rst_n pin to the port registers and the units.
module crf_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,
  output logic front_rst,
  output logic back_rst
);

  always_ff @(posedge clk) begin
    port_rst <= ~rst_n;
  end

  // The unit resets are two flops with the same input, so each can root its
  // own tree. The keep attribute stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    front_rst <= port_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    back_rst <= port_rst;
  end

endmodule

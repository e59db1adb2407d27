// Saturating 16-bit event counter.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pulse,
  input  logic        restart,  // copy edge of a clearing snapshot
  output logic [15:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (restart) begin
      count <= 16'(pulse);
    end else if (pulse && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule

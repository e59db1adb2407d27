// Sample bus capture into the sample FIFO.
module smp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [3:0]  smp_tag,
  input  logic        smp_valid,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [23:0] fifo_data,
  output logic        ev_tag_drop,
  output logic        ev_smp_overflow
);

  // PIN REGISTERS
  logic [9:0] bus_i;
  logic [9:0] bus_q;
  logic [3:0] bus_tag;
  logic       bus_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_i     <= '0;
      bus_q     <= '0;
      bus_tag   <= '0;
      bus_valid <= 1'b0;
    end else begin
      bus_i     <= smp_i;
      bus_q     <= smp_q;
      bus_tag   <= smp_tag;
      bus_valid <= smp_valid;
    end
  end

  // TAG FILTER
  // Words of the spare stream (tag 11) are taken and dropped here, and no
  // counter sees them.
  localparam logic [3:0] SPARE_TAG = 4'd11;

  logic stream_tag;
  logic unknown_tag;

  assign stream_tag  = (bus_tag < SPARE_TAG);
  assign unknown_tag = (bus_tag > SPARE_TAG);
  assign fifo_valid  = bus_valid && stream_tag;
  assign fifo_data   = {bus_tag, bus_i, bus_q};

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_tag_drop     <= 1'b0;
      ev_smp_overflow <= 1'b0;
    end else begin
      ev_tag_drop     <= bus_valid && unknown_tag;
      ev_smp_overflow <= fifo_valid && !fifo_ready;
    end
  end

endmodule

// Snapshot of one clock domain's counters into registers read by the host.
module counter_snapshot #(
  parameter int WIDTH = 16
) (
  // HOST SIDE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             domain_alive,  // synchronized, low while the domain is in reset
  input  logic             start,         // accepted SNAPSHOT write
  input  logic             clear,         // held from an accepted write until the next one
  output logic             pending,
  output logic             readable,      // hold is stable and belongs to a snapshot since the last reset

  // DOMAIN SIDE
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] live,
  output logic [WIDTH-1:0] hold,
  output logic             restart
);

  logic request;
  logic acknowledge;
  logic taken;
  logic busy;
  logic request_synced;
  logic seen;
  logic copy;

  // HOST SIDE
  assign busy = request ^ acknowledge;
  assign pending = domain_alive && busy;
  assign readable = taken && !busy;

  // A domain in reset is skipped: its request is held low and its old
  // snapshot is dropped, so it reads 0 until the next snapshot.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
      taken   <= 1'b0;
    end else if (!domain_alive) begin
      request <= 1'b0;
      taken   <= 1'b0;
    end else if (start) begin
      request <= !request;
      taken   <= 1'b1;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (seen),
    .q     (acknowledge)
  );

  // DOMAIN SIDE
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= request_synced;
    end
  end

  assign copy = request_synced != seen;

  // clear is written together with the request toggle and is stable for at
  // least two domain edges when the toggle arrives, like hold in the other
  // direction.
  assign restart = copy && clear;

  // The hold register has no reset. A domain reset would otherwise change it
  // asynchronously while the host may be reading it.
  always_ff @(posedge clk) begin
    if (copy) begin
      hold <= live;
    end
  end

endmodule

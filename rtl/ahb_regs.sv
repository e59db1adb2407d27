// AHB-Lite register slave with configuration shadows and counter snapshots.
module ahb_regs #(
  parameter int SLOTS = 16
) (
  // AHB-LITE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  // SAMPLE DOMAIN
  input  logic             clk_smp,
  input  logic             smp_rst_n,
  input  logic             ev_tag_drop,
  input  logic             ev_smp_overflow,

  // FRONT-END DOMAIN
  input  logic             clk_fe,
  input  logic             fe_rst_n,
  output logic [7:0]       cfg_ble_enable,
  output logic [2:0]       cfg_zb_enable,
  output logic [31:0]      cfg_access_addr,
  output logic [5:0]       cfg_aa_threshold,
  output logic [7:0]       cfg_preamble_threshold,
  output logic [7:0]       cfg_zb_threshold,
  input  logic             ev_aa_match,
  input  logic             ev_sfd,
  input  logic             ev_fe_overflow,

  // TRELLIS DOMAIN
  input  logic             clk_trl,
  input  logic             trl_rst_n,
  output logic [23:0]      cfg_crc_init,
  output logic [47:0]      cfg_channel,
  input  logic             ev_ble_ok,
  input  logic             ev_ble_crc_err,
  input  logic             ev_zb_ok,
  input  logic             ev_zb_fcs_err,
  input  logic             ev_slot_drop,
  input  logic             ev_truncated,
  input  logic             ev_abort,
  input  logic [SLOTS-1:0] slot_busy
);

  // REGISTER MAP (word index = haddr[11:2])
  localparam logic [9:0] INDEX_ID                 = 10'h000;
  localparam logic [9:0] INDEX_CTRL               = 10'h001;
  localparam logic [9:0] INDEX_STATUS             = 10'h002;
  localparam logic [9:0] INDEX_SNAPSHOT           = 10'h003;
  localparam logic [9:0] INDEX_ACCESS_ADDR        = 10'h004;
  localparam logic [9:0] INDEX_AA_THRESHOLD       = 10'h005;
  localparam logic [9:0] INDEX_PREAMBLE_THRESHOLD = 10'h006;
  localparam logic [9:0] INDEX_ZB_THRESHOLD       = 10'h007;
  localparam logic [9:0] INDEX_CRC_INIT           = 10'h008;
  localparam logic [6:0] INDEX_CHANNEL_BASE       = 7'h02;   // 0x040 to 0x05C
  localparam logic [9:0] INDEX_CNT_BLE_OK         = 10'h020;
  localparam logic [9:0] INDEX_CNT_BLE_CRC_ERR    = 10'h021;
  localparam logic [9:0] INDEX_CNT_ZB_OK          = 10'h022;
  localparam logic [9:0] INDEX_CNT_ZB_FCS_ERR     = 10'h023;
  localparam logic [9:0] INDEX_CNT_SLOT_DROP      = 10'h024;
  localparam logic [9:0] INDEX_CNT_TRUNCATED      = 10'h025;
  localparam logic [9:0] INDEX_CNT_ABORT          = 10'h026;
  localparam logic [9:0] INDEX_CNT_TAG_DROP       = 10'h027;
  localparam logic [9:0] INDEX_CNT_AA_MATCH       = 10'h028;
  localparam logic [9:0] INDEX_CNT_SFD            = 10'h029;
  localparam logic [9:0] INDEX_CNT_OVERFLOW       = 10'h02A;
  localparam logic [9:0] INDEX_SLOT_BUSY          = 10'h02B;

  localparam logic [31:0] BLOCK_ID = 32'h4544_0101;

  // RESET VALUES
  localparam logic [10:0] CTRL_RESET               = 11'h7FF;
  localparam logic [31:0] ACCESS_ADDR_RESET        = 32'h8E89_BED6;
  localparam logic [5:0]  AA_THRESHOLD_RESET       = 6'd6;
  localparam logic [7:0]  PREAMBLE_THRESHOLD_RESET = 8'h40;
  localparam logic [7:0]  ZB_THRESHOLD_RESET       = 8'h40;
  localparam logic [23:0] CRC_INIT_RESET           = 24'h55_5555;

  localparam int FE_CFG_BITS  = 11 + 32 + 6 + 8 + 8;
  localparam int TRL_CFG_BITS = 24 + 48;

  localparam logic [FE_CFG_BITS-1:0] FE_CFG_RESET = {
    ZB_THRESHOLD_RESET,
    PREAMBLE_THRESHOLD_RESET,
    AA_THRESHOLD_RESET,
    ACCESS_ADDR_RESET,
    CTRL_RESET
  };

  localparam logic [TRL_CFG_BITS-1:0] TRL_CFG_RESET = {
    6'd7, 6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0,
    CRC_INIT_RESET
  };

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // DOMAIN RESET STATE
  logic smp_alive;
  logic fe_alive;
  logic trl_alive;

  sync_bit u_smp_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (smp_rst_n),
    .q     (smp_alive)
  );

  sync_bit u_fe_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (fe_rst_n),
    .q     (fe_alive)
  );

  sync_bit u_trl_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (trl_rst_n),
    .q     (trl_alive)
  );

  // ADDRESS PHASE
  logic       transfer;
  logic       read_request;
  logic       write_active;  // data phase of a write
  logic [9:0] write_index;

  assign transfer = hsel && hready && htrans[1];
  assign read_request = transfer && !hwrite;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      write_index  <= '0;
    end else begin
      write_active <= transfer && hwrite;

      if (transfer && hwrite) begin
        write_index <= haddr[11:2];
      end
    end
  end

  // DATA PHASE WRITES
  logic       write_ctrl;
  logic       write_snapshot;
  logic       write_access_addr;
  logic       write_aa_threshold;
  logic       write_preamble_threshold;
  logic       write_zb_threshold;
  logic       write_crc_init;
  logic       write_channel;
  logic [2:0] write_channel_number;

  assign write_ctrl = write_active && write_index == INDEX_CTRL;
  assign write_snapshot = write_active && write_index == INDEX_SNAPSHOT;
  assign write_access_addr = write_active && write_index == INDEX_ACCESS_ADDR;
  assign write_aa_threshold = write_active && write_index == INDEX_AA_THRESHOLD;
  assign write_preamble_threshold = write_active && write_index == INDEX_PREAMBLE_THRESHOLD;
  assign write_zb_threshold = write_active && write_index == INDEX_ZB_THRESHOLD;
  assign write_crc_init = write_active && write_index == INDEX_CRC_INIT;
  assign write_channel = write_active && write_index[9:3] == INDEX_CHANNEL_BASE;
  assign write_channel_number = write_index[2:0];

  // CONFIGURATION REGISTERS
  logic [10:0] ctrl;
  logic [31:0] access_addr;
  logic [5:0]  aa_threshold;
  logic [7:0]  preamble_threshold;
  logic [7:0]  zb_threshold;
  logic [23:0] crc_init;
  logic [5:0]  channel [8];

  // Values after this cycle's write, so that a read in the next address phase
  // already returns the data of the write now in its data phase.
  logic [10:0] ctrl_next;
  logic [31:0] access_addr_next;
  logic [5:0]  aa_threshold_next;
  logic [7:0]  preamble_threshold_next;
  logic [7:0]  zb_threshold_next;
  logic [23:0] crc_init_next;
  logic [5:0]  channel_next [8];

  assign ctrl_next = write_ctrl ? hwdata[10:0] : ctrl;
  assign access_addr_next = write_access_addr ? hwdata : access_addr;
  assign aa_threshold_next = write_aa_threshold ? hwdata[5:0] : aa_threshold;
  assign preamble_threshold_next = write_preamble_threshold ? hwdata[7:0] : preamble_threshold;
  assign zb_threshold_next = write_zb_threshold ? hwdata[7:0] : zb_threshold;
  assign crc_init_next = write_crc_init ? hwdata[23:0] : crc_init;

  for (genvar n = 0; n < 8; n++) begin : g_channel
    assign channel_next[n] = (write_channel && write_channel_number == n) ? hwdata[5:0] : channel[n];

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        channel[n] <= 6'(n);
      end else begin
        channel[n] <= channel_next[n];
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl               <= CTRL_RESET;
      access_addr        <= ACCESS_ADDR_RESET;
      aa_threshold       <= AA_THRESHOLD_RESET;
      preamble_threshold <= PREAMBLE_THRESHOLD_RESET;
      zb_threshold       <= ZB_THRESHOLD_RESET;
      crc_init           <= CRC_INIT_RESET;
    end else begin
      ctrl               <= ctrl_next;
      access_addr        <= access_addr_next;
      aa_threshold       <= aa_threshold_next;
      preamble_threshold <= preamble_threshold_next;
      zb_threshold       <= zb_threshold_next;
      crc_init           <= crc_init_next;
    end
  end

  // FRONT-END SHADOWS
  logic                   fe_write;
  logic                   fe_load_pending;
  logic [FE_CFG_BITS-1:0] fe_cfg;
  logic [FE_CFG_BITS-1:0] fe_shadow;

  assign fe_write = write_ctrl || write_access_addr || write_aa_threshold || write_preamble_threshold || write_zb_threshold;
  assign fe_cfg = {zb_threshold, preamble_threshold, aa_threshold, access_addr, ctrl};

  cfg_shadow #(
    .WIDTH       (FE_CFG_BITS),
    .RESET_VALUE (FE_CFG_RESET)
  ) u_fe_shadow (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .domain_alive (fe_alive),
    .write        (fe_write),
    .data         (fe_cfg),
    .load_pending (fe_load_pending),
    .clk          (clk_fe),
    .rst_n        (fe_rst_n),
    .shadow       (fe_shadow)
  );

  assign cfg_ble_enable = fe_shadow[7:0];
  assign cfg_zb_enable = fe_shadow[10:8];
  assign cfg_access_addr = fe_shadow[42:11];
  assign cfg_aa_threshold = fe_shadow[48:43];
  assign cfg_preamble_threshold = fe_shadow[56:49];
  assign cfg_zb_threshold = fe_shadow[64:57];

  // TRELLIS SHADOWS
  logic                    trl_write;
  logic                    trl_load_pending;
  logic [TRL_CFG_BITS-1:0] trl_cfg;
  logic [TRL_CFG_BITS-1:0] trl_shadow;

  assign trl_write = write_crc_init || write_channel;
  assign trl_cfg = {channel[7], channel[6], channel[5], channel[4], channel[3], channel[2], channel[1], channel[0], crc_init};

  cfg_shadow #(
    .WIDTH       (TRL_CFG_BITS),
    .RESET_VALUE (TRL_CFG_RESET)
  ) u_trl_shadow (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .domain_alive (trl_alive),
    .write        (trl_write),
    .data         (trl_cfg),
    .load_pending (trl_load_pending),
    .clk          (clk_trl),
    .rst_n        (trl_rst_n),
    .shadow       (trl_shadow)
  );

  assign cfg_crc_init = trl_shadow[23:0];
  assign cfg_channel = trl_shadow[71:24];

  // EVENT COUNTERS
  localparam int SMP_COUNTERS = 2;
  localparam int FE_COUNTERS  = 3;
  localparam int TRL_COUNTERS = 7;
  localparam int SMP_BITS     = 16 * SMP_COUNTERS;
  localparam int FE_BITS      = 16 * FE_COUNTERS;
  localparam int TRL_BITS     = 16 * TRL_COUNTERS + SLOTS;

  logic [SMP_COUNTERS-1:0] smp_events;
  logic [FE_COUNTERS-1:0]  fe_events;
  logic [TRL_COUNTERS-1:0] trl_events;
  logic [SMP_BITS-1:0]     smp_live;
  logic [FE_BITS-1:0]      fe_live;
  logic [TRL_BITS-1:0]     trl_live;
  logic                    smp_restart;
  logic                    fe_restart;
  logic                    trl_restart;

  assign smp_events = {ev_smp_overflow, ev_tag_drop};
  assign fe_events = {ev_fe_overflow, ev_sfd, ev_aa_match};
  assign trl_events = {ev_abort, ev_truncated, ev_slot_drop, ev_zb_fcs_err, ev_zb_ok, ev_ble_crc_err, ev_ble_ok};

  for (genvar k = 0; k < SMP_COUNTERS; k++) begin : g_smp_counter
    event_counter u_counter (
      .clk     (clk_smp),
      .rst_n   (smp_rst_n),
      .pulse   (smp_events[k]),
      .restart (smp_restart),
      .count   (smp_live[16*k +: 16])
    );
  end

  for (genvar k = 0; k < FE_COUNTERS; k++) begin : g_fe_counter
    event_counter u_counter (
      .clk     (clk_fe),
      .rst_n   (fe_rst_n),
      .pulse   (fe_events[k]),
      .restart (fe_restart),
      .count   (fe_live[16*k +: 16])
    );
  end

  for (genvar k = 0; k < TRL_COUNTERS; k++) begin : g_trl_counter
    event_counter u_counter (
      .clk     (clk_trl),
      .rst_n   (trl_rst_n),
      .pulse   (trl_events[k]),
      .restart (trl_restart),
      .count   (trl_live[16*k +: 16])
    );
  end

  assign trl_live[TRL_BITS-1 -: SLOTS] = slot_busy;

  // SNAPSHOTS
  logic                snapshot_start;
  logic                snapshot_clear;
  logic                snapshot_pending;
  logic                smp_pending;
  logic                fe_pending;
  logic                trl_pending;
  logic                smp_readable;
  logic                fe_readable;
  logic                trl_readable;
  logic [SMP_BITS-1:0] smp_hold;
  logic [FE_BITS-1:0]  fe_hold;
  logic [TRL_BITS-1:0] trl_hold;

  assign snapshot_pending = smp_pending || fe_pending || trl_pending;
  assign snapshot_start = write_snapshot && hwdata[0] && !snapshot_pending;

  // Bit 1 of an accepted write restarts the counters at each domain's copy
  // edge. The flag stays until the next accepted write, so that it is stable
  // whenever a domain takes the request toggle.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_clear <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_clear <= hwdata[1];
    end
  end

  counter_snapshot #(
    .WIDTH (SMP_BITS)
  ) u_smp_snapshot (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .domain_alive (smp_alive),
    .start        (snapshot_start),
    .clear        (snapshot_clear),
    .pending      (smp_pending),
    .readable     (smp_readable),
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .live         (smp_live),
    .hold         (smp_hold),
    .restart      (smp_restart)
  );

  counter_snapshot #(
    .WIDTH (FE_BITS)
  ) u_fe_snapshot (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .domain_alive (fe_alive),
    .start        (snapshot_start),
    .clear        (snapshot_clear),
    .pending      (fe_pending),
    .readable     (fe_readable),
    .clk          (clk_fe),
    .rst_n        (fe_rst_n),
    .live         (fe_live),
    .hold         (fe_hold),
    .restart      (fe_restart)
  );

  counter_snapshot #(
    .WIDTH (TRL_BITS)
  ) u_trl_snapshot (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .domain_alive (trl_alive),
    .start        (snapshot_start),
    .clear        (snapshot_clear),
    .pending      (trl_pending),
    .readable     (trl_readable),
    .clk          (clk_trl),
    .rst_n        (trl_rst_n),
    .live         (trl_live),
    .hold         (trl_hold),
    .restart      (trl_restart)
  );

  // SNAPSHOT VIEWS
  // A domain's hold register is read only while its handshake is idle and the
  // domain is out of reset, else as 0. That is the qualifier of the crossing.
  logic [SMP_BITS-1:0] smp_view;
  logic [FE_BITS-1:0]  fe_view;
  logic [TRL_BITS-1:0] trl_view;
  logic [16:0]         overflow_sum;
  logic [15:0]         overflow_total;

  assign smp_view = smp_readable ? smp_hold : '0;
  assign fe_view = fe_readable ? fe_hold : '0;
  assign trl_view = trl_readable ? trl_hold : '0;

  assign overflow_sum = {1'b0, smp_view[31:16]} + {1'b0, fe_view[47:32]};
  assign overflow_total = overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];

  // STATUS
  logic [4:0] status;

  assign status[0] = fe_load_pending || trl_load_pending;
  assign status[1] = snapshot_pending || snapshot_start;
  assign status[2] = !smp_alive;
  assign status[3] = !fe_alive;
  assign status[4] = !trl_alive;

  // READ DATA
  // Read data is selected from the address pins and registered at the end of
  // the address phase, which zero wait states require.
  logic [9:0]  read_index;
  logic [31:0] read_value;

  assign read_index = haddr[11:2];

  always_comb begin
    read_value = '0;

    case (read_index)
      INDEX_ID:                 read_value = BLOCK_ID;
      INDEX_CTRL:               read_value = 32'(ctrl_next);
      INDEX_STATUS:             read_value = 32'(status);
      INDEX_ACCESS_ADDR:        read_value = access_addr_next;
      INDEX_AA_THRESHOLD:       read_value = 32'(aa_threshold_next);
      INDEX_PREAMBLE_THRESHOLD: read_value = 32'(preamble_threshold_next);
      INDEX_ZB_THRESHOLD:       read_value = 32'(zb_threshold_next);
      INDEX_CRC_INIT:           read_value = 32'(crc_init_next);
      INDEX_CNT_BLE_OK:         read_value = 32'(trl_view[15:0]);
      INDEX_CNT_BLE_CRC_ERR:    read_value = 32'(trl_view[31:16]);
      INDEX_CNT_ZB_OK:          read_value = 32'(trl_view[47:32]);
      INDEX_CNT_ZB_FCS_ERR:     read_value = 32'(trl_view[63:48]);
      INDEX_CNT_SLOT_DROP:      read_value = 32'(trl_view[79:64]);
      INDEX_CNT_TRUNCATED:      read_value = 32'(trl_view[95:80]);
      INDEX_CNT_ABORT:          read_value = 32'(trl_view[111:96]);
      INDEX_CNT_TAG_DROP:       read_value = 32'(smp_view[15:0]);
      INDEX_CNT_AA_MATCH:       read_value = 32'(fe_view[15:0]);
      INDEX_CNT_SFD:            read_value = 32'(fe_view[31:16]);
      INDEX_CNT_OVERFLOW:       read_value = 32'(overflow_total);
      INDEX_SLOT_BUSY:          read_value = 32'(trl_view[TRL_BITS-1 -: SLOTS]);
      default: begin
        if (read_index[9:3] == INDEX_CHANNEL_BASE) begin
          read_value = 32'(channel_next[read_index[2:0]]);
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (read_request) begin
      hrdata <= read_value;
    end
  end

endmodule

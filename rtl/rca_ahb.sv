// =============================================================================
// rca_ahb.sv
// AHB-Lite register file
// =============================================================================

module rca_ahb (
  input  logic             hclk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             hsel,
  input  logic [9:0]       haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  output rca_pkg::config_t config_regs,
  output logic             config_send,
  input  logic             config_ready,
  input  logic             config_busy,
  input  logic             core_ready,
  input  logic             status_update,
  input  rca_pkg::status_t status
);

  import rca_pkg::*;

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_MEAS   = 8'h04;
  localparam logic [7:0] ADDR_CAP    = 8'h05;
  localparam logic [7:0] ADDR_DECIDE = 8'h06;
  localparam logic [7:0] ADDR_THR1   = 8'h08;
  localparam logic [7:0] ADDR_THR2   = 8'h10;
  localparam logic [7:0] ADDR_LAST   = 8'h20;
  localparam logic [7:0] ADDR_CNT_A  = 8'h21;
  localparam logic [7:0] ADDR_CNT_B  = 8'h22;
  localparam logic [7:0] ADDR_CNT_C  = 8'h23;
  localparam logic [7:0] ADDR_HYP1   = 8'h40;
  localparam logic [7:0] ADDR_HYP2   = 8'h50;

  localparam logic [31:0] ID_VALUE = 32'h5243_4101;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       legal;
  logic [7:0] read_index;
  logic       write_phase;
  logic [7:0] write_index;

  assign accept     = reset_n & hsel & htrans[1] & hready;
  assign legal      = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign read_index = haddr[9:2];

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= accept & legal & hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    write_index <= read_index;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic            meas_clk;
  logic            cap_clk;
  logic            decide_clk;
  logic [11:0]     meas;
  logic [10:0]     cap;
  logic [15:0]     decide;
  logic [6:0][31:0] thr1;
  logic [6:0][31:0] thr2;

  rca_clock_gate u_cg_meas (
    .clk       (hclk),
    .enable    ((write_phase & (write_index == ADDR_MEAS)) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (meas_clk)
  );

  rca_clock_gate u_cg_cap (
    .clk       (hclk),
    .enable    ((write_phase & (write_index == ADDR_CAP)) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (cap_clk)
  );

  rca_clock_gate u_cg_decide (
    .clk       (hclk),
    .enable    ((write_phase & (write_index == ADDR_DECIDE)) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge meas_clk) begin
    meas <= reset_n ? hwdata[11:0] : MEAS_DEFAULT;
  end

  always_ff @(posedge cap_clk) begin
    cap <= reset_n ? hwdata[10:0] : CAP_DEFAULT;
  end

  always_ff @(posedge decide_clk) begin
    decide <= reset_n ? hwdata[15:0] : {WAKE_PERIOD_DEFAULT, MARGIN_DEFAULT};
  end

  for (genvar index = 0; index < 7; index++) begin : g_thr
    logic        thr1_clk;
    logic        thr2_clk;
    logic [31:0] thr1_value;
    logic [31:0] thr2_value;

    rca_clock_gate u_cg_thr1 (
      .clk       (hclk),
      .enable    ((write_phase & (write_index == ADDR_THR1 + 8'(index))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (thr1_clk)
    );

    rca_clock_gate u_cg_thr2 (
      .clk       (hclk),
      .enable    ((write_phase & (write_index == ADDR_THR2 + 8'(index))) | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (thr2_clk)
    );

    always_ff @(posedge thr1_clk) begin
      thr1_value <= reset_n ? hwdata : {thr1_default(2 * index + 1), thr1_default(2 * index)};
    end

    always_ff @(posedge thr2_clk) begin
      thr2_value <= reset_n ? hwdata : {thr2_default(2 * index + 1), thr2_default(2 * index)};
    end

    assign thr1[index] = thr1_value;
    assign thr2[index] = thr2_value;
  end

  assign config_regs.meas_thr    = meas;
  assign config_regs.rate_cap    = cap;
  assign config_regs.margin      = decide[7:0];
  assign config_regs.wake_period = decide[15:8];
  assign config_regs.thr1        = thr1;
  assign config_regs.thr2        = thr2;

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------

  // A fabric reset leaves a transfer pending, which pushes the defaults.
  logic commit_write;
  logic pending;
  logic status_valid;

  assign commit_write = write_phase & (write_index == ADDR_CTRL) & hwdata[0];
  assign config_send  = pending | !core_ready;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      pending      <= 1'b1;
      status_valid <= 1'b0;
    end else begin
      pending      <= (pending & !config_ready) | commit_write;
      status_valid <= status_valid | status_update;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] stored_value;
  logic [31:0] field_mask;
  logic        forward;

  always_comb begin
    stored_value = 32'd0;
    field_mask   = 32'd0;
    case (read_index)
      ADDR_ID:     stored_value = ID_VALUE;
      ADDR_STATUS: stored_value = {29'd0, status_valid, commit_write | pending | config_busy, core_ready};
      ADDR_MEAS: begin
        stored_value = {20'd0, meas};
        field_mask   = 32'h0000_0fff;
      end
      ADDR_CAP: begin
        stored_value = {21'd0, cap};
        field_mask   = 32'h0000_07ff;
      end
      ADDR_DECIDE: begin
        stored_value = {16'd0, decide};
        field_mask   = 32'h0000_ffff;
      end
      ADDR_LAST:   stored_value = {status.decisions, 1'd0, status.wake_cause, status.last_wake, status.last_streams,
                                   status.last_mcs, status.last_chains};
      ADDR_CNT_A:  stored_value = {status.forced, status.abandoned};
      ADDR_CNT_B:  stored_value = {status.stalls, status.pass_writes};
      ADDR_CNT_C:  stored_value = {status.framing, status.stray};
      default: begin
        for (int index = 0; index < 7; index++) begin
          if (read_index == ADDR_THR1 + 8'(index)) begin
            stored_value = thr1[index];
            field_mask   = 32'hffff_ffff;
          end
          if (read_index == ADDR_THR2 + 8'(index)) begin
            stored_value = thr2[index];
            field_mask   = 32'hffff_ffff;
          end
        end
        for (int index = 0; index < SUBSETS; index++) begin
          if (read_index == ADDR_HYP1 + 8'(index)) begin
            stored_value = {10'd0, status.hyp1[index]};
          end
          if (read_index == ADDR_HYP2 + 8'(index)) begin
            stored_value = {10'd0, status.hyp2[index]};
          end
        end
      end
    endcase
  end

  // A read in the data phase of a write to the same register returns the
  // word being written.
  assign forward = write_phase & (write_index == read_index) & (field_mask != 32'd0);

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  // An illegal size or alignment gets the two-cycle ERROR response. The
  // port flops drive only the ports, and error_second stands in for
  // hreadyout inside the block.
  logic error_second;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      hrdata       <= 32'd0;
      error_second <= 1'b0;
    end else begin
      if (accept & legal & !hwrite) begin
        hrdata <= forward ? (hwdata & field_mask) : stored_value;
      end else begin
        hrdata <= 32'd0;
      end
      hreadyout    <= !(accept & !legal);
      hresp        <= (accept & !legal) | error_second;
      error_second <= accept & !legal;
    end
  end

endmodule

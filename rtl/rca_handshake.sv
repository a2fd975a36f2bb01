// =============================================================================
// rca_handshake.sv
// Toggle handshake over held data
// =============================================================================

module rca_handshake #(
  parameter int WIDTH  = 8,
  parameter bit CLEAR  = 1'b0,
  parameter int SETTLE = 4
) (
  input  logic             src_clk,
  input  logic             src_reset_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_reset_n,
  input  logic             scan_en,
  output logic             dst_update,
  output logic [WIDTH-1:0] dst_data
);

  // ---------------------------------------------------------------------------
  // Source half
  // ---------------------------------------------------------------------------

  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             src_live;
  logic [4:0]       settle_count;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  rca_sync u_ack_sync (
    .clk      (src_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign src_busy  = request != acknowledge_sync;
  assign src_ready = src_reset_n & src_live & !src_busy;
  assign load      = src_ready & src_send;

  // A source reset can take back a request that is still on its way. The
  // source then waits SETTLE cycles, longer than the destination needs to
  // capture and answer it, and loads only once the acknowledge matches.
  always_ff @(posedge src_clk) begin
    if (!src_reset_n) begin
      request      <= 1'b0;
      src_live     <= 1'b0;
      settle_count <= '0;
    end else begin
      if (settle_count == 5'(SETTLE)) begin
        src_live <= 1'b1;
      end else begin
        settle_count <= settle_count + 5'd1;
      end
      if (load) begin
        request <= !request;
      end
    end
  end

  // The held word has no reset and loads only with a request toggle, so a
  // reset on either side never changes a word that is being captured. Its
  // gate is therefore not held open in reset, unlike the others.
  rca_clock_gate u_cg_held (
    .clk       (src_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  // ---------------------------------------------------------------------------
  // Destination half
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic dst_live;
  logic capture;
  logic capture_clk;

  rca_sync u_req_sync (
    .clk      (dst_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The acknowledge follows the request even in reset, so a toggle that
  // arrives during a destination reset is dropped rather than captured
  // while the source may be loading its next word.
  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_reset_n) begin
      dst_live <= 1'b0;
    end else begin
      dst_live <= 1'b1;
    end
  end

  assign capture    = dst_reset_n & dst_live & (request_sync != acknowledge);
  assign dst_update = capture;

  rca_clock_gate u_cg_capture (
    .clk       (dst_clk),
    .enable    (capture | !dst_reset_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (CLEAR && !dst_reset_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= held;
    end
  end

endmodule

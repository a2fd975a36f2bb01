// =============================================================================
// rca_store.sv
// Channel store, write port and bank arbitration
// =============================================================================

module rca_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         store_wr_valid,
  input  logic [9:0]   store_wr_addr,
  input  logic [127:0] store_wr_data,
  output logic         store_ready,
  input  logic         passes_start,
  input  logic         read_request,
  input  logic [9:0]   read_group,
  output logic         read_issued,
  output logic [127:0] read_data,
  output logic         write_accepted,
  output logic         refresh_start,
  output logic         stall,
  output logic         complete
);

  // ---------------------------------------------------------------------------
  // Port registers (W0)
  // ---------------------------------------------------------------------------

  logic         valid_q;
  logic [9:0]   addr_q;
  logic [127:0] data_q;
  logic         ready_copy;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    valid_q <= store_wr_valid;
    addr_q  <= store_wr_addr;
    data_q  <= store_wr_data;
  end

  // The port flop of store_ready drives only the port, and a twin feeds the
  // core, to keep the output path short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_ready <= 1'b0;
      ready_copy  <= 1'b0;
      ready_seen  <= 1'b0;
    end else begin
      store_ready <= core_ready;
      ready_copy  <= core_ready;
      ready_seen  <= ready_copy;
    end
  end

  assign write_accepted = valid_q & ready_seen;

  // ---------------------------------------------------------------------------
  // Refresh and fill tracking
  // ---------------------------------------------------------------------------

  logic        written;
  logic [9:0]  last_addr;
  logic [10:0] fill;
  logic        sample_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written        <= 1'b0;
      refresh_start  <= 1'b0;
      fill           <= '0;
      sample_pending <= 1'b0;
      complete       <= 1'b0;
    end else begin
      refresh_start  <= write_accepted & (!written | (addr_q < last_addr));
      if (write_accepted) begin
        written <= 1'b1;
      end
      if (write_accepted & !fill[10] & (addr_q == fill[9:0])) begin
        fill <= fill + 11'd1;
      end

      // Completeness is taken at the packet's first store read
      if (passes_start) begin
        sample_pending <= 1'b1;
      end else if (read_issued) begin
        sample_pending <= 1'b0;
      end
      if (sample_pending & read_issued) begin
        complete <= fill[10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_accepted) begin
      last_addr <= addr_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write (W1)
  // ---------------------------------------------------------------------------

  logic         write_valid;
  logic [9:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_accepted;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= addr_q;
    write_data <= data_q;
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // The write in W1 always wins. A read of the same bank is not issued, and
  // the front end holds its counter and sends a bubble.
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_data;
  logic [1:0]        read_bank;

  assign stall       = read_request & write_valid & (write_addr[9:8] == read_group[9:8]);
  assign read_issued = read_request & !stall;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank]  = write_valid & (write_addr[9:8] == 2'(bank));
      bank_enable[bank] = bank_write[bank] | (read_issued & (read_group[9:8] == 2'(bank)));
      bank_addr[bank]   = bank_write[bank] ? write_addr[7:0] : read_group[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_bank <= read_group[9:8];
    end
  end

  assign read_data = bank_data[read_bank];

  // ---------------------------------------------------------------------------
  // Bank clock gates
  // ---------------------------------------------------------------------------

  // The gate takes the chip enable of the same cycle. An enable taken one
  // cycle early from the tone-group counter is still low at passes_start and
  // would drop bank 0's first read of the packet.
  logic [3:0] bank_clk;

  rca_clock_gate u_cg_bank_0 (
    .clk       (clk),
    .enable    (bank_enable[0] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[0])
  );

  rca_clock_gate u_cg_bank_1 (
    .clk       (clk),
    .enable    (bank_enable[1] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[1])
  );

  rca_clock_gate u_cg_bank_2 (
    .clk       (clk),
    .enable    (bank_enable[2] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[2])
  );

  rca_clock_gate u_cg_bank_3 (
    .clk       (clk),
    .enable    (bank_enable[3] | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[3])
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  rca_sram_256x128 u_bank_0 (
    .clk         (bank_clk[0]),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .address     (bank_addr[0]),
    .write_data  (write_data),
    .read_data   (bank_data[0])
  );

  rca_sram_256x128 u_bank_1 (
    .clk         (bank_clk[1]),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .address     (bank_addr[1]),
    .write_data  (write_data),
    .read_data   (bank_data[1])
  );

  rca_sram_256x128 u_bank_2 (
    .clk         (bank_clk[2]),
    .enable      (bank_enable[2]),
    .write       (bank_write[2]),
    .address     (bank_addr[2]),
    .write_data  (write_data),
    .read_data   (bank_data[2])
  );

  rca_sram_256x128 u_bank_3 (
    .clk         (bank_clk[3]),
    .enable      (bank_enable[3]),
    .write       (bank_write[3]),
    .address     (bank_addr[3]),
    .write_data  (write_data),
    .read_data   (bank_data[3])
  );

endmodule

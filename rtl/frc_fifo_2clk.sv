// Two-clock FIFO on register-file macros, Gray pointers and a flush handshake
//
// One side runs on the fabric clock and one on the core clock; FAB_WRITES says which side
// writes. The fabric side owns flushes: asked to stop, it waits until its port has drained,
// raises flush, clears its pointer once the core side acknowledges, and drops flush when no
// request remains. The core side clears while it sees flush. Each side moves only in its run
// state, so neither side ever uses a pointer of the other that is being cleared.
module frc_fifo_2clk #(
  parameter int WIDTH      = 64,
  parameter int ADDR_W     = 6,
  parameter bit FAB_WRITES = 1'b1
) (
  // scan shift
  input  logic             test_se,

  // fabric side
  input  logic             fab_clk,
  input  logic             fab_rst,
  input  logic             fab_drop,
  input  logic             fab_request,
  input  logic             fab_drained,
  output logic             fab_stop,
  output logic             fab_run,
  output logic             fab_clear,

  // core side
  input  logic             core_clk,
  input  logic             core_request,
  output logic             core_run,
  output logic             core_clear,

  // write port
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR_W:0]  write_free,

  // read port, head and skid registers in front of the macro
  input  logic             read_pop,
  input  logic             read_drain,
  input  logic             read_fill,
  input  logic [WIDTH-1:0] read_fill_data,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int DEPTH = 1 << ADDR_W;

  function automatic logic [ADDR_W:0] bin_to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] gray_to_bin(input logic [ADDR_W:0] value);
    logic [ADDR_W:0] result;
    result[ADDR_W] = value[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // fabric-side flush sequence; bit 2 is the flush flag sent to the core side
  typedef enum logic [2:0] {
    FLUSH_START   = 3'b000,
    FLUSH_RELEASE = 3'b001,
    FLUSH_RUN     = 3'b010,
    FLUSH_HALT    = 3'b100,
    FLUSH_CLEAR   = 3'b101
  } flush_state_t;

  flush_state_t flush_state;
  logic [1:0]   settle_count;
  logic         flush_pending;
  logic         core_request_seen;
  logic         core_ack_seen;
  logic         fab_request_any;

  logic         core_request_flag;
  logic         core_ack;
  logic         core_flush_seen;

  frc_sync_bit u_sync_core_request (
    .clk (fab_clk),
    .d   (core_request_flag),
    .q   (core_request_seen)
  );

  frc_sync_bit u_sync_core_ack (
    .clk (fab_clk),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  assign fab_request_any = fab_request | core_request_seen;
  assign fab_stop        = fab_request_any | flush_pending;
  assign fab_run         = (flush_state == FLUSH_RUN);
  assign fab_clear       = (flush_state == FLUSH_CLEAR);

  // A fabric reset parks the sequence in START, from which a full flush follows once the core
  // side has dropped any acknowledge left from an earlier flush. A flush already raised runs
  // on, because dropping it early would break the handshake.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= fab_stop && (flush_state != FLUSH_CLEAR);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst && !flush_state[2]) begin
      flush_state <= FLUSH_START;
    end else begin
      case (flush_state)
        FLUSH_START: begin
          if (!core_ack_seen) begin
            flush_state <= FLUSH_HALT;
          end
        end
        FLUSH_HALT: begin
          settle_count <= '0;
          if (core_ack_seen) begin
            flush_state <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          // hold flush until the cleared pointer has passed the core side's synchronizers
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else if (!fab_request_any && !fab_rst) begin
            flush_state <= FLUSH_RELEASE;
          end
        end
        FLUSH_RELEASE: begin
          if (!core_ack_seen) begin
            flush_state <= FLUSH_RUN;
          end
        end
        FLUSH_RUN: begin
          if (fab_stop && fab_drained) begin
            flush_state <= FLUSH_HALT;
          end
        end
        default: begin
          flush_state <= FLUSH_START;
        end
      endcase
    end
  end

  // core-side request, acknowledge and run
  frc_sync_bit u_sync_flush (
    .clk (core_clk),
    .d   (flush_state[2]),
    .q   (core_flush_seen)
  );

  always_ff @(posedge core_clk) begin
    core_request_flag <= core_request | (core_request_flag & ~core_flush_seen);
    core_ack          <= core_flush_seen;
    core_run          <= ~(core_request | core_request_flag | core_flush_seen);
  end

  assign core_clear = core_flush_seen;

  // side mapping
  logic write_clk;
  logic write_clear;
  logic write_run;
  logic read_clk;
  logic read_clear;
  logic read_run;
  logic read_reset;

  if (FAB_WRITES) begin : g_fab_writes
    assign write_clk   = fab_clk;
    assign write_clear = fab_clear;
    assign write_run   = fab_run;
    assign read_clk    = core_clk;
    assign read_clear  = core_clear;
    assign read_run    = core_run;
    assign read_reset  = core_clear;
  end else begin : g_core_writes
    assign write_clk   = core_clk;
    assign write_clear = core_clear;
    assign write_run   = core_run;
    assign read_clk    = fab_clk;
    assign read_clear  = fab_clear;
    assign read_run    = fab_run;
    assign read_reset  = fab_drop | fab_rst | fab_clear;
  end

  // write pointer
  logic [ADDR_W:0] write_bin;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_gray_seen;
  logic [ADDR_W:0] read_bin;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_gray_seen;
  logic            write_enable;

  assign write_enable = write_push & write_run;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= bin_to_gray(write_bin + 1'b1);
    end
  end

  for (genvar i = 0; i <= ADDR_W; i++) begin : g_read_pointer_sync
    frc_sync_bit u_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  assign write_free = (ADDR_W+1)'(DEPTH) - (write_bin - gray_to_bin(read_gray_seen));

  // read pointer and fetch
  logic            head_valid;
  logic            skid_valid;
  logic            inflight;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] ram_rdata;
  logic            available;
  logic            pop_now;
  logic            keep_head;
  logic [1:0]      held_after;
  logic            fetch;

  for (genvar i = 0; i <= ADDR_W; i++) begin : g_write_pointer_sync
    frc_sync_bit u_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  assign available  = (gray_to_bin(write_gray_seen) != read_bin);
  assign pop_now    = read_pop & head_valid;
  assign keep_head  = head_valid & ~pop_now;
  assign held_after = 2'(keep_head) + 2'(skid_valid) + 2'(inflight);

  // At most two words are held or in flight after this cycle's pop, so head and skid suffice.
  // The same bound keeps a word from being in flight while the skid is full.
  assign fetch = read_run & ~read_drain & available & (held_after <= 2'd1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= bin_to_gray(read_bin + 1'b1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      inflight   <= 1'b0;
    end else begin
      inflight <= fetch;
      if (read_drain) begin
        skid_valid <= 1'b0;
        if (!keep_head) begin
          head_valid <= read_fill;
        end
      end else if (keep_head) begin
        if (!skid_valid && inflight) begin
          skid_valid <= 1'b1;
        end
      end else if (skid_valid) begin
        head_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        head_valid <= inflight;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_drain) begin
      if (!keep_head) begin
        head_data <= read_fill_data;
      end
    end else if (keep_head) begin
      if (!skid_valid && inflight) begin
        skid_data <= ram_rdata;
      end
    end else if (skid_valid) begin
      head_data <= skid_data;
    end else if (inflight) begin
      head_data <= ram_rdata;
    end
  end

  assign read_data  = head_data;
  assign read_valid = head_valid;

  // storage
  if (ADDR_W == 6) begin : g_regfile_64
    localparam int SLICES = (WIDTH + 63) / 64;

    logic [SLICES*64-1:0] slice_wdata;
    logic [SLICES*64-1:0] slice_rdata;

    assign slice_wdata = (SLICES*64)'(write_data);

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      frc_regfile_64x64 u_regfile (
        .test_se (test_se),
        .wclk    (write_clk),
        .we      (write_enable),
        .waddr   (write_bin[ADDR_W-1:0]),
        .wdata   (slice_wdata[64*s +: 64]),
        .rclk    (read_clk),
        .re      (fetch),
        .raddr   (read_bin[ADDR_W-1:0]),
        .rdata   (slice_rdata[64*s +: 64])
      );
    end

    assign ram_rdata = slice_rdata[WIDTH-1:0];
  end else begin : g_regfile_32
    logic [45:0] padded_wdata;
    logic [45:0] padded_rdata;

    assign padded_wdata = 46'(write_data);

    frc_regfile_32x46 u_regfile (
      .test_se (test_se),
      .wclk    (write_clk),
      .we      (write_enable),
      .waddr   (write_bin[ADDR_W-1:0]),
      .wdata   (padded_wdata),
      .rclk    (read_clk),
      .re      (fetch),
      .raddr   (read_bin[ADDR_W-1:0]),
      .rdata   (padded_rdata)
    );

    assign ram_rdata = padded_rdata[WIDTH-1:0];
  end

endmodule

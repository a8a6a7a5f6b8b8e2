// Configuration ring node and its crossings into the core clock domain.
//
// A packet with a hop count above zero passes with the count lowered, and one
// with a hop count of zero reads or writes CONFIG, XFER or STATUS and leaves
// with a count of 255, one ring_clk cycle later. Three four-phase handshakes
// through rob_sync carry CONFIG writes and reloads to the core, the error
// clear to the core and the status back. Each domain's reset also resets the
// other domain's half of the crossings, and the core half stays in reset
// until it has seen the ring half go through reset and come out again.

module top_ring (
  input  wire        clk,
  input  wire        ring_clk,
  input  wire        rst_n,
  input  wire        ring_rst_n,
  input  wire        core_rst_n,
  input  wire        ring_rst_sync_n,

  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [31:0] ring_out_data,

  input  wire        free_error,
  input  wire        gen_error,
  output reg  [2:0]  cfg_free_limit,
  output wire        cfg_hold
);

  // resets of the crossings
  wire core_in_ring_n;
  wire ring_in_core_n;

  rob_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_in_ring_n)
  );

  rob_reset_sync u_ring_reset_core (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_in_core_n)
  );

  // synchronizers
  reg        config_request;
  reg        clear_request;
  reg        status_request;
  reg        ring_up;
  reg        config_ack;
  reg        clear_ack;
  reg        status_ack;
  wire [3:0] to_core;
  wire [2:0] to_ring;

  rob_sync #(
    .WIDTH (4)
  ) u_sync_core (
    .clk (clk),
    .d   ({ring_up, status_request, clear_request, config_request}),
    .q   (to_core)
  );

  rob_sync #(
    .WIDTH (3)
  ) u_sync_ring (
    .clk (ring_clk),
    .d   ({status_ack, clear_ack, config_ack}),
    .q   (to_ring)
  );

  wire config_request_core;
  wire clear_request_core;
  wire status_request_core;
  wire ring_up_core;
  wire config_ack_ring;
  wire clear_ack_ring;
  wire status_ack_ring;

  assign config_request_core = to_core[0];
  assign clear_request_core = to_core[1];
  assign status_request_core = to_core[2];
  assign ring_up_core = to_core[3];
  assign config_ack_ring = to_ring[0];
  assign clear_ack_ring = to_ring[1];
  assign status_ack_ring = to_ring[2];

  //
  // ring_clk domain
  //

  wire ring_reset;
  wire cross_ring_reset;

  assign ring_reset = ~ring_rst_sync_n;
  assign cross_ring_reset = ring_reset | ~core_in_ring_n;

  // The ring half shows the core that its reset has ended.
  always_ff @(posedge ring_clk) begin
    if (cross_ring_reset) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // packet fields
  wire [7:0]  hop;
  wire        write;
  wire [6:0]  address;
  wire        take;

  assign hop = ring_in_data[31:24];
  assign write = ring_in_data[23];
  assign address = ring_in_data[22:16];
  assign take = ring_in_valid & (hop == 8'd0);

  // registers
  reg [3:0] config_q;
  reg       config_pending;
  reg       config_reload;
  reg       xfer_done;
  reg       xfer_cut;
  reg       clear_pending;
  reg       status_free;
  reg       status_gen;
  reg       config_busy;
  reg       clear_busy;
  reg       status_busy;
  reg [4:0] config_data;

  wire config_write;
  wire clear_write;
  wire config_start;
  wire config_end;
  wire clear_start;
  wire xfer_busy;

  assign config_write = take & write & (address == 7'd0);
  assign clear_write = take & write & (address == 7'd2) & ring_in_data[15];
  assign config_start = ~cross_ring_reset & ~config_busy & config_pending;
  assign config_end = ~cross_ring_reset & config_busy & ~config_request & ~config_ack_ring;
  assign clear_start = ~cross_ring_reset & ~clear_busy & clear_pending;
  assign xfer_busy = (config_busy & ~config_data[4]) | (config_pending & ~config_reload);

  // CONFIG and XFER
  // Either reset leaves a reload pending, so the configuration goes to the
  // core once both halves of the crossing are out of reset. XFER[0] and
  // XFER[1] follow CONFIG writes only. A core reset that cuts a transfer,
  // a reload too, sets xfer_cut, and so does one that turns a pending
  // write into the reload before its transfer has started.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_q <= 4'b0111;
      config_pending <= 1'b1;
      config_reload <= 1'b1;
      xfer_done <= 1'b0;
      xfer_cut <= 1'b0;
    end else begin
      if (config_write) begin
        config_q <= ring_in_data[3:0];
      end
      if (config_write) begin
        config_pending <= 1'b1;
        config_reload <= 1'b0;
      end else if (~core_in_ring_n) begin
        config_pending <= 1'b1;
        config_reload <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
      if (config_write) begin
        xfer_done <= 1'b0;
        xfer_cut <= 1'b0;
      end else if ((cross_ring_reset & config_busy) | (~core_in_ring_n & config_pending & ~config_reload)) begin
        xfer_done <= 1'b0;
        xfer_cut <= 1'b1;
      end else if (config_end & ~config_data[4]) begin
        xfer_done <= ~(config_pending & ~config_reload);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_pending <= 1'b0;
    end else if (clear_write) begin
      clear_pending <= 1'b1;
    end else if (clear_start) begin
      clear_pending <= 1'b0;
    end
  end

  // configuration handshake, ring half
  always_ff @(posedge ring_clk) begin
    if (cross_ring_reset) begin
      config_request <= 1'b0;
      config_busy <= 1'b0;
      config_data <= 5'd0;
    end else if (config_start) begin
      config_request <= 1'b1;
      config_busy <= 1'b1;
      config_data <= {config_reload, config_q};
    end else if (config_request & config_ack_ring) begin
      config_request <= 1'b0;
    end else if (config_end) begin
      config_busy <= 1'b0;
    end
  end

  // error clear handshake, ring half
  always_ff @(posedge ring_clk) begin
    if (cross_ring_reset) begin
      clear_request <= 1'b0;
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_request <= 1'b1;
      clear_busy <= 1'b1;
    end else if (clear_request & clear_ack_ring) begin
      clear_request <= 1'b0;
    end else if (~clear_request & ~clear_ack_ring) begin
      clear_busy <= 1'b0;
    end
  end

  // status handshake, ring half
  // The request is raised again as soon as the previous one has finished, so
  // STATUS is renewed every few ring cycles.
  reg [1:0] status_core;

  always_ff @(posedge ring_clk) begin
    if (cross_ring_reset) begin
      status_request <= 1'b0;
      status_busy <= 1'b0;
      status_free <= 1'b0;
      status_gen <= 1'b0;
    end else if (~status_busy) begin
      status_request <= 1'b1;
      status_busy <= 1'b1;
    end else if (status_request & status_ack_ring) begin
      status_request <= 1'b0;
      status_free <= status_core[0];
      status_gen <= status_core[1];
    end else if (~status_request & ~status_ack_ring) begin
      status_busy <= 1'b0;
    end
  end

  // packet out
  logic [15:0] read_value;
  logic [31:0] out_next;

  always_comb begin
    case (address)
      7'd0: read_value = {12'd0, config_q};
      7'd1: read_value = {13'd0, xfer_cut, xfer_busy, xfer_done};
      7'd2: read_value = {13'd0, ~core_in_ring_n, status_gen, status_free};
      default: read_value = 16'd0;
    endcase
    if (hop != 8'd0) begin
      out_next = {hop - 8'd1, ring_in_data[23:0]};
    end else if (write) begin
      out_next = {8'hff, ring_in_data[23:0]};
    end else begin
      out_next = {8'hff, ring_in_data[23:16], read_value};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_next;
    end
  end

  //
  // clk domain
  //

  wire core_reset;
  wire link_reset;
  wire cross_core_reset;
  reg  [1:0] link;

  localparam [1:0] LINK_WAIT_LOW = 2'd0;
  localparam [1:0] LINK_WAIT_HIGH = 2'd1;
  localparam [1:0] LINK_UP = 2'd2;

  assign core_reset = ~core_rst_n;
  assign link_reset = core_reset | ~ring_in_core_n;
  assign cross_core_reset = link_reset | (link != LINK_UP);

  // The core half waits to see the ring half low and then high again, so
  // that a stale high from before the reset is never taken as confirmation.
  always_ff @(posedge clk) begin
    if (link_reset) begin
      link <= LINK_WAIT_LOW;
    end else if (link == LINK_WAIT_LOW && !ring_up_core) begin
      link <= LINK_WAIT_HIGH;
    end else if (link == LINK_WAIT_HIGH && ring_up_core) begin
      link <= LINK_UP;
    end
  end

  // configuration handshake, core half
  // The configuration itself is reset by the core reset alone, so a ring
  // reset leaves it as it is. A reload is taken only while the core has no
  // configuration, which is after a core reset, and until then dispatch is
  // held, so the ring's hold bit is never missed.
  wire config_apply;
  reg  config_loaded;
  reg  hold_q;

  assign config_apply = ~cross_core_reset & config_request_core & ~config_ack;

  always_ff @(posedge clk) begin
    if (cross_core_reset) begin
      config_ack <= 1'b0;
    end else if (config_apply) begin
      config_ack <= 1'b1;
    end else if (!config_request_core) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_loaded <= 1'b0;
      cfg_free_limit <= 3'd7;
      hold_q <= 1'b0;
    end else if (config_apply & (~config_data[4] | ~config_loaded)) begin
      config_loaded <= 1'b1;
      cfg_free_limit <= config_data[2:0];
      hold_q <= config_data[3];
    end
  end

  assign cfg_hold = hold_q | ~config_loaded;

  // error flags and their clear
  reg  error_free;
  reg  error_gen;
  wire clear_apply;

  assign clear_apply = ~cross_core_reset & clear_request_core & ~clear_ack;

  always_ff @(posedge clk) begin
    if (cross_core_reset) begin
      clear_ack <= 1'b0;
    end else if (clear_apply) begin
      clear_ack <= 1'b1;
    end else if (!clear_request_core) begin
      clear_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_free <= 1'b0;
      error_gen <= 1'b0;
    end else if (clear_apply) begin
      error_free <= free_error;
      error_gen <= gen_error;
    end else begin
      error_free <= error_free | free_error;
      error_gen <= error_gen | gen_error;
    end
  end

  // status handshake, core half
  always_ff @(posedge clk) begin
    if (cross_core_reset) begin
      status_ack <= 1'b0;
      status_core <= 2'd0;
    end else if (status_request_core & ~status_ack) begin
      status_ack <= 1'b1;
      status_core <= {error_gen, error_free};
    end else if (!status_request_core) begin
      status_ack <= 1'b0;
    end
  end

endmodule

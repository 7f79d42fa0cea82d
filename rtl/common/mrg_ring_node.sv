// Register ring stage that claims packets by hop count and runs them as core-domain accesses.
module mrg_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,   // synchronized to ring_clk
  input  logic [9:0]  ring_in,
  output logic [9:0]  ring_out,     // registered
  input  logic        clk,
  input  logic        rst_n,        // synchronized to clk
  input  logic        scan_en,
  output logic        reg_valid,    // core-domain request, held until reg_done
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,     // one-cycle pulse ends the access
  input  logic [31:0] reg_rdata     // valid with reg_done
);

  // FLIT FIELDS
  localparam int FLIT_VALID = 9;
  localparam int FLIT_FIRST = 8;
  localparam int HEADER_RESPONSE = 7;
  localparam int HEADER_WRITE = 6;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_CAPTURE,
    RING_WAIT,
    RING_RESPOND
  } ring_state_t;

  // RING DOMAIN
  ring_state_t ring_state;
  logic [2:0]  flit_count;
  logic [47:0] packet;          // {data, address} of the claimed request, later of the response
  logic        packet_write;
  logic        request_toggle;
  logic        acknowledge_synced;
  logic [2:0]  reset_age;       // ones shift in while the ring reset is held
  logic        claim;
  logic        request_header;

  // core-domain signals read by the ring domain
  logic        acknowledge_toggle;
  logic        core_refused;
  logic [31:0] core_read_data;

  // LATE FLITS
  // The flits of the last three cycles of the ring reset are kept and handled
  // after it. A request that starts in the cycle in which ring_rst_n rises at
  // the pin is then served, although the synchronizer holds the node in reset
  // for two more cycles. Until ring_in is idle the node runs up to three
  // cycles late.
  logic [9:0] late_flit [3];
  logic [1:0] late_count;
  logic [9:0] flit;             // flit handled in this cycle

  assign flit = (late_count != 2'd0) ? late_flit[0] : ring_in;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      late_flit[0] <= late_flit[1];
      late_flit[1] <= late_flit[2];
      late_flit[2] <= ring_in;
      late_count <= 2'd3;
    end else if (late_count != 2'd0) begin
      for (int index = 0; index < 3; index++) begin
        if (ring_in[FLIT_VALID] && late_count == 2'(index + 1)) begin
          late_flit[index] <= ring_in;
        end else if (index < 2) begin
          late_flit[index] <= late_flit[index + 1];
        end
      end
      if (!ring_in[FLIT_VALID]) begin
        late_count <= late_count - 2'd1;
      end
    end
  end

  assign request_header = flit[FLIT_VALID] && flit[FLIT_FIRST] && !flit[HEADER_RESPONSE];
  assign claim = request_header && flit[5:0] == 6'd0;

  mrg_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_age <= {reset_age[1:0], 1'b1};
    end else begin
      reset_age <= 3'd0;
    end
  end

  // The request toggle is cleared only in the fourth cycle of the ring reset.
  // By then the core sees the ring reset and copies the toggle instead of
  // serving it, so clearing it cannot start an access.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_age[2]) begin
        request_toggle <= 1'b0;
      end
    end else if (ring_state == RING_CAPTURE && flit_count == 3'd5) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      flit_count <= 3'd0;
      packet <= 48'd0;
      packet_write <= 1'b0;
      ring_out <= 10'd0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          flit_count <= 3'd0;
          if (claim) begin
            ring_state <= RING_CAPTURE;
            packet_write <= flit[HEADER_WRITE];
            ring_out <= 10'd0;
          end else if (request_header) begin
            ring_out <= {flit[9:6], flit[5:0] - 6'd1};
          end else begin
            ring_out <= flit;
          end
        end

        RING_CAPTURE: begin
          packet <= {flit[7:0], packet[47:8]};
          flit_count <= flit_count + 3'd1;
          ring_out <= 10'd0;
          if (flit_count == 3'd5) begin
            ring_state <= RING_WAIT;
          end
        end

        RING_WAIT: begin
          flit_count <= 3'd0;
          ring_out <= 10'd0;
          if (acknowledge_synced == request_toggle) begin
            ring_state <= RING_RESPOND;
            ring_out <= {2'b11, 1'b1, packet_write, core_refused, 5'd0};
            if (!packet_write) begin
              packet[47:16] <= core_read_data;
            end
          end
        end

        RING_RESPOND: begin
          packet <= {8'd0, packet[47:8]};
          flit_count <= flit_count + 3'd1;
          ring_out <= {2'b10, packet[7:0]};
          if (flit_count == 3'd5) begin
            ring_state <= RING_IDLE;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // CORE DOMAIN
  logic request_synced;
  logic ring_rst_n_synced;
  logic copy_request;
  logic start;
  logic abandoned;        // the ring reset was seen during this access

  mrg_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  mrg_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_synced)
  );

  assign copy_request = !rst_n || !ring_rst_n_synced;
  assign start = !copy_request && !reg_valid && !reg_done && request_synced != acknowledge_toggle;

  // ACCESS CLOCK GATE
  // Opens in the core reset and while a request is open, which covers every
  // load of the access registers below. An access ends, and a request is
  // refused, in a cycle in which the request is still open.
  logic access_enable;
  logic access_clk;

  assign access_enable = !rst_n || request_synced != acknowledge_toggle;

  mrg_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // ACCESS HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (start) begin
        reg_valid <= 1'b1;
      end else if (reg_done) begin
        reg_valid <= 1'b0;
      end
      if (start) begin
        abandoned <= 1'b0;
      end else if (!ring_rst_n_synced && reg_valid && !reg_done) begin
        abandoned <= 1'b1;
      end
    end
  end

  // The address and data are copied when the access starts, so a ring reset
  // during a long access cannot change them under it.
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= 16'd0;
      reg_wdata <= 32'd0;
    end else if (start) begin
      reg_write <= packet_write;
      reg_addr <= packet[15:0];
      reg_wdata <= packet[47:16];
    end
  end

  // While either reset holds, the acknowledge follows the request, and an
  // open request is answered as refused. The read data and refused flag are
  // left alone when no request is open, because the ring side may be sampling
  // the answer to an access that has already completed.
  always_ff @(posedge clk) begin
    if (copy_request) begin
      acknowledge_toggle <= request_synced;
    end else if (reg_valid && reg_done && !abandoned) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge access_clk) begin
    if (copy_request) begin
      if (request_synced != acknowledge_toggle) begin
        core_refused <= 1'b1;
        core_read_data <= 32'd0;
      end
    end else if (reg_valid && reg_done && !abandoned) begin
      core_refused <= 1'b0;
      core_read_data <= reg_rdata;
    end
  end

endmodule

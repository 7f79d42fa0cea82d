// Configuration and event counters of the slice, read and written from the register ring.
module mrg_slice_regs (
  input  logic        clk,                  // free-running branch
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,         // held until access_done
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  input  logic [7:0]  lane_hit_counted,
  input  logic [7:0]  lane_error_counted,
  input  logic        drop_counted,
  input  logic        out_hit_counted,
  output logic        dup_enable
);

  localparam logic [31:0] SLICE_ID = 32'h4D52_4701;

  // LEAF GATE
  // Counter pulses come from registers, so they can open the gate directly in
  // the cycle that they count.
  logic access_seen;
  logic gate_enable;
  logic regs_clk;

  assign gate_enable = access_valid | access_seen | access_done
                     | (|lane_hit_counted) | (|lane_error_counted)
                     | drop_counted | out_hit_counted | ~rst_n;

  mrg_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  // ACCESS HANDSHAKE
  // access_seen follows access_valid by one cycle, so a request that is still
  // held in the cycle of access_done is not served twice.
  logic access_start;
  logic write_start;

  assign access_start = access_valid & ~access_seen;
  assign write_start = access_start & access_write;

  // ADDRESS DECODE
  logic       lane_hits_hit;
  logic       lane_errors_hit;
  logic [2:0] lane;

  assign lane_hits_hit = access_address[15:3] == 13'h0002;
  assign lane_errors_hit = access_address[15:3] == 13'h0003;
  assign lane = access_address[2:0];

  // COUNTERS
  // A clearing write in the same cycle as an increment wins.
  logic [31:0] lane_hits [8];
  logic [31:0] lane_errors [8];
  logic [31:0] dup_drops;
  logic [31:0] out_hits;

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        lane_hits[index] <= '0;
        lane_errors[index] <= '0;
      end
      dup_drops <= '0;
      out_hits <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (write_start & lane_hits_hit & (lane == 3'(index))) begin
          lane_hits[index] <= '0;
        end else if (lane_hit_counted[index]) begin
          lane_hits[index] <= lane_hits[index] + 32'd1;
        end
        if (write_start & lane_errors_hit & (lane == 3'(index))) begin
          lane_errors[index] <= '0;
        end else if (lane_error_counted[index]) begin
          lane_errors[index] <= lane_errors[index] + 32'd1;
        end
      end
      if (write_start & (access_address == 16'h0020)) begin
        dup_drops <= '0;
      end else if (drop_counted) begin
        dup_drops <= dup_drops + 32'd1;
      end
      if (write_start & (access_address == 16'h0021)) begin
        out_hits <= '0;
      end else if (out_hit_counted) begin
        out_hits <= out_hits + 32'd1;
      end
    end
  end

  // CONTROL AND READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (lane_hits_hit) begin
      read_value = lane_hits[lane];
    end
    if (lane_errors_hit) begin
      read_value = lane_errors[lane];
    end
    case (access_address)
      16'h0000: read_value = SLICE_ID;
      16'h0001: read_value = {31'd0, dup_enable};
      16'h0020: read_value = dup_drops;
      16'h0021: read_value = out_hits;
      default: ;
    endcase
  end

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      access_seen <= 1'b0;
      access_done <= 1'b0;
      access_read_data <= '0;
      dup_enable <= 1'b1;
    end else begin
      access_seen <= access_valid;
      access_done <= access_start;
      if (access_start) begin
        access_read_data <= access_write ? access_write_data : read_value;
      end
      if (write_start & (access_address == 16'h0001)) begin
        dup_enable <= access_write_data[0];
      end
    end
  end

endmodule

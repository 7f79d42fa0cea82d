// Registered lower bound on every key that the slice can still send, sent to the top as a marker.
module mrg_slice_watermark
  import mrg_pkg::*;
(
  input  logic                   clk,            // watermark leaf gate
  input  logic                   rst_n,
  input  logic [7:0]             head_valid,
  input  logic [8*KEY_WIDTH-1:0] head_key,       // lane n in bits 36n+35:36n
  input  logic                   root_valid,     // root head is a live marker
  input  logic [KEY_WIDTH-1:0]   root_key,
  input  logic                   slice_empty,    // no hit beyond the skid buffers
  input  logic                   output_empty,   // no hit in the duplicate filter or the queue
  output logic                   watermark_valid,
  output logic [KEY_WIDTH-1:0]   watermark_key
);

  // FIRST LEVEL
  logic [3:0]           pair_valid;
  logic [KEY_WIDTH-1:0] pair_key [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [KEY_WIDTH-1:0] even_key;
    logic [KEY_WIDTH-1:0] odd_key;

    assign even_key = head_key[(2*pair)*KEY_WIDTH +: KEY_WIDTH];
    assign odd_key = head_key[(2*pair+1)*KEY_WIDTH +: KEY_WIDTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
        pair_key[pair] <= '0;
      end else begin
        pair_valid[pair] <= head_valid[2*pair] & head_valid[2*pair+1];
        pair_key[pair] <= key_below(odd_key, even_key) ? odd_key : even_key;
      end
    end
  end

  // SECOND LEVEL
  logic [1:0]           half_valid;
  logic [KEY_WIDTH-1:0] half_key [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid[half] <= 1'b0;
        half_key[half] <= '0;
      end else begin
        half_valid[half] <= pair_valid[2*half] & pair_valid[2*half+1];
        half_key[half] <= key_below(pair_key[2*half+1], pair_key[2*half]) ? pair_key[2*half+1] : pair_key[2*half];
      end
    end
  end

  // QUIET TRACKING
  // The lane minimum counts only if no hit was beyond the skid buffers when
  // its heads were sampled, or at any time since. A hit already past the skid
  // buffers can sit below every lane head.
  logic [2:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 3'b000;
    end else begin
      quiet <= {quiet[1:0] & {2{slice_empty}}, slice_empty};
    end
  end

  // THIRD LEVEL
  // Otherwise the root's progress key is the bound, since it lies at or below
  // every lane head and every hit that waits in the tree.
  logic minimum_valid;
  logic root_bound_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minimum_valid <= 1'b0;
      root_bound_valid <= 1'b0;
      watermark_key <= '0;
    end else begin
      minimum_valid <= half_valid[0] & half_valid[1];
      root_bound_valid <= root_valid;
      if (quiet[1] & slice_empty) begin
        watermark_key <= key_below(half_key[1], half_key[0]) ? half_key[1] : half_key[0];
      end else begin
        watermark_key <= root_key;
      end
    end
  end

  assign watermark_valid = quiet[2] ? minimum_valid & slice_empty
                                    : root_bound_valid & output_empty;

endmodule

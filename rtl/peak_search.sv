// Correlation peak search

module peak_search
  import helmsman_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,

  // shadow readout, data one cycle after the pair address
  output logic [LAG_BITS-2:0]         rd_pair,
  input  logic signed [ACC_WIDTH-1:0] rd_i0,
  input  logic signed [ACC_WIDTH-1:0] rd_q0,
  input  logic signed [ACC_WIDTH-1:0] rd_i1,
  input  logic signed [ACC_WIDTH-1:0] rd_q1,

  // result, held from done until the next start
  output logic                        done,
  output logic [LAG_BITS-1:0]         peak_lag,
  output logic [ACC_WIDTH:0]          peak_mag,
  output logic [ACC_WIDTH:0]          early_mag,
  output logic [ACC_WIDTH:0]          late_mag,
  output logic                        edge_peak,
  output logic signed [ACC_WIDTH-1:0] prompt_i,
  output logic signed [ACC_WIDTH-1:0] prompt_q,
  output logic signed [ACC_WIDTH-1:0] centre_i,
  output logic signed [ACC_WIDTH-1:0] centre_q
);

  localparam int PAIR_BITS = LAG_BITS - 1;
  localparam int CENTRE_PAIR = PAIR_COUNT / 2;
  localparam logic CENTRE_ODD = PAIR_COUNT[0];

  typedef enum logic [1:0] {
    READ_NONE,
    READ_SEARCH,
    READ_EARLY,
    READ_LATE
  } read_kind_t;

  logic                       scanning;
  logic                       rereading;
  read_kind_t                 address_kind;
  read_kind_t                 data_kind;
  read_kind_t                 mag_kind;
  logic [PAIR_BITS-1:0]       data_pair;
  logic [PAIR_BITS-1:0]       mag_pair;
  logic [PAIR_BITS-1:0]       late_pair;
  logic [ACC_WIDTH:0]         mag0;
  logic [ACC_WIDTH:0]         mag1;
  logic [ACC_WIDTH:0]         sum0;
  logic [ACC_WIDTH:0]         sum1;
  logic                       first_pair;
  logic                       pick_odd;
  logic [ACC_WIDTH:0]         pair_mag;
  logic                       pair_wins;
  logic [PAIR_BITS-1:0]       early_pair;
  logic [PAIR_BITS-1:0]       late_pair_next;
  logic                       odd_peak;

  // Magnitude of both lags from one's-complement absolute values, so that it takes a single add
  assign sum0 = (ACC_WIDTH + 1)'(rd_i0 ^ {ACC_WIDTH{rd_i0[ACC_WIDTH-1]}})
              + (ACC_WIDTH + 1)'(rd_q0 ^ {ACC_WIDTH{rd_q0[ACC_WIDTH-1]}});
  assign sum1 = (ACC_WIDTH + 1)'(rd_i1 ^ {ACC_WIDTH{rd_i1[ACC_WIDTH-1]}})
              + (ACC_WIDTH + 1)'(rd_q1 ^ {ACC_WIDTH{rd_q1[ACC_WIDTH-1]}});

  // Pick the stronger lag of a pair, the lower one on a tie, and compare with the best so far
  assign pick_odd = mag1 > mag0;
  assign pair_mag = pick_odd ? mag1 : mag0;
  assign pair_wins = first_pair || (pair_mag > peak_mag);

  // Neighbours of the peak, clamped at both ends of the line
  assign early_pair = (peak_lag[0] || peak_lag == '0) ? peak_lag[LAG_BITS-1:1]
                                                      : peak_lag[LAG_BITS-1:1] - 1'b1;
  assign late_pair_next = (!peak_lag[0] || peak_lag == LAG_BITS'(LAG_COUNT - 1)) ? peak_lag[LAG_BITS-1:1]
                                                                             : peak_lag[LAG_BITS-1:1] + 1'b1;
  assign odd_peak = peak_lag[0];

  // Step the pair address through the line, then reread the peak's neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      rereading <= 1'b0;
      rd_pair <= '0;
      address_kind <= READ_NONE;
      late_pair <= '0;
    end else begin
      address_kind <= READ_NONE;
      if (start) begin
        scanning <= 1'b1;
        rd_pair <= '0;
        address_kind <= READ_SEARCH;
      end else if (scanning) begin
        if (rd_pair == PAIR_BITS'(PAIR_COUNT - 1)) begin
          scanning <= 1'b0;
        end else begin
          rd_pair <= rd_pair + 1'b1;
          address_kind <= READ_SEARCH;
        end
      end
      if (mag_kind == READ_SEARCH && mag_pair == PAIR_BITS'(PAIR_COUNT - 1)) begin
        rereading <= 1'b1;
      end
      if (rereading) begin
        rereading <= 1'b0;
        rd_pair <= early_pair;
        late_pair <= late_pair_next;
        address_kind <= READ_EARLY;
      end
      if (address_kind == READ_EARLY) begin
        rd_pair <= late_pair;
        address_kind <= READ_LATE;
      end
    end
  end

  // Data and magnitude stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_kind <= READ_NONE;
      data_pair <= '0;
      mag_kind <= READ_NONE;
      mag_pair <= '0;
      mag0 <= '0;
      mag1 <= '0;
    end else begin
      data_kind <= address_kind;
      data_pair <= rd_pair;
      mag_kind <= data_kind;
      mag_pair <= data_pair;
      if (data_kind != READ_NONE) begin
        mag0 <= sum0;
        mag1 <= sum1;
      end
    end
  end

  // Running best, then early and late magnitudes and the prompt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pair <= 1'b0;
      peak_lag <= '0;
      peak_mag <= '0;
      early_mag <= '0;
      late_mag <= '0;
      edge_peak <= 1'b0;
      prompt_i <= '0;
      prompt_q <= '0;
      centre_i <= '0;
      centre_q <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        first_pair <= 1'b1;
      end
      if (mag_kind == READ_SEARCH) begin
        first_pair <= 1'b0;
        if (pair_wins) begin
          peak_mag <= pair_mag;
          peak_lag <= {mag_pair, pick_odd};
        end
      end
      if (data_kind == READ_SEARCH && data_pair == PAIR_BITS'(CENTRE_PAIR)) begin
        centre_i <= CENTRE_ODD ? rd_i1 : rd_i0;
        centre_q <= CENTRE_ODD ? rd_q1 : rd_q0;
      end
      if (data_kind == READ_EARLY && odd_peak) begin
        prompt_i <= rd_i1;
        prompt_q <= rd_q1;
      end
      if (data_kind == READ_LATE && !odd_peak) begin
        prompt_i <= rd_i0;
        prompt_q <= rd_q0;
      end
      if (mag_kind == READ_EARLY) begin
        early_mag <= odd_peak ? mag0 : mag1;
        edge_peak <= (peak_lag == '0) || (peak_lag == LAG_BITS'(LAG_COUNT - 1));
      end
      if (mag_kind == READ_LATE) begin
        late_mag <= odd_peak ? mag0 : mag1;
        done <= 1'b1;
      end
    end
  end

endmodule

// Verdict decision

module aqm_decision
  import aqm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                slice_ready,
  input  logic [1:0]          coupling_shift,
  input  logic [4:0]          charge_shift,
  input  logic [1:0]          idle_updates,
  input  logic                aqm_en,
  input  logic                qprot_en,
  input  logic                classic_ecn,
  input  logic                seed_load,
  input  logic [31:0]         seed_value,
  output logic                random_step,

  input  logic                desc_valid,
  input  logic [FLOW_W-1:0]   desc_flow,
  input  logic [LEN_W-1:0]    desc_length,
  input  logic [1:0]          desc_ecn,
  input  logic [BUCKET_W-1:0] desc_bucket,
  output logic                desc_read,

  input  logic                desc_fresh_low,
  input  logic                pi_hold_valid,
  input  logic [FLOW_W-1:0]   pi_hold_flow,
  input  logic                pi_hold_fresh_low,

  input  logic [15:0]         ramp_scale,
  input  logic [DELAY_W-1:0]  ramp_min,
  input  logic [15:0]         threshold,
  input  logic [PROB_W-1:0]   p,
  input  logic [AGE_W-1:0]    age_low,
  input  logic [DELAY_W-1:0]  delay_stored,

  output logic                bucket_rd_en,
  output logic [BUCKET_W-1:0] bucket_rd_addr,
  output logic                bucket_update,
  output logic [BUCKET_W-1:0] bucket_index,
  output logic [FLOW_W-1:0]   bucket_flow,
  output logic [15:0]         bucket_charge,
  output logic [15:0]         bucket_threshold,
  input  logic                redirect,

  output logic                verdict_valid,
  output logic [15:0]         verdict_data
);

  localparam int RAMP_DROP = 24 - PROB_W;
  localparam int LEN_LOW_W = 6;

  // descriptor fields by pipeline stage
  logic [8:1]              valid;
  logic [8:1]              plain;
  logic [8:1][FLOW_W-1:0]  flow;
  logic [8:1]              low;
  logic [8:1]              ect0;
  logic [6:1][LEN_W-1:0]   length;
  logic [7:2][BUCKET_W-1:0] bucket;

  // read the flow memories unless the slice is still sweeping
  assign desc_read = desc_valid && slice_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid  <= '0;
      plain  <= '0;
      flow   <= '0;
      low    <= '0;
      ect0   <= '0;
      length <= '0;
      bucket <= '0;
    end else begin
      valid[1] <= desc_valid;
      valid[8:2] <= valid[7:1];
      if (desc_valid) begin
        plain[1]  <= !slice_ready;
        flow[1]   <= desc_flow;
        low[1]    <= desc_ecn[0];
        ect0[1]   <= desc_ecn == 2'b10;
        length[1] <= desc_length;
      end
      for (int i = 2; i <= 8; i++) begin
        if (valid[i-1]) begin
          plain[i] <= plain[i-1];
          flow[i]  <= flow[i-1];
          low[i]   <= low[i-1];
          ect0[i]  <= ect0[i-1];
        end
      end
      for (int i = 2; i <= 6; i++) begin
        if (valid[i-1]) begin
          length[i] <= length[i-1];
        end
      end
      if (valid[1]) begin
        bucket[2] <= desc_bucket;
      end
      for (int i = 3; i <= 7; i++) begin
        if (valid[i-1]) begin
          bucket[i] <= bucket[i-1];
        end
      end
    end
  end

  // sample the low-latency fresh flag with the reads, including an update in flight
  logic fresh_s1;
  logic fresh_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_s1 <= 1'b0;
      fresh_s2 <= 1'b0;
    end else begin
      fresh_s1 <= desc_fresh_low || (pi_hold_valid && pi_hold_flow == desc_flow && pi_hold_fresh_low);
      fresh_s2 <= fresh_s1;
    end
  end

  // cycle 2: unpack the words, age the low-latency delay, saturate 2^k p'
  // Only light logic follows the capture registers, which sit at three macros far apart.
  logic               idle_low;
  logic [DELAY_W-1:0] delay_low;
  logic [16:0]        ramp_excess;
  logic [PROB_W+2:0]  p_scaled;
  logic [PROB_W-1:0]  coupled;

  assign idle_low  = idle_updates != '0 && age_low >= idle_updates && !fresh_s2;
  assign delay_low = idle_low ? '0 : delay_stored;

  assign ramp_excess = {1'b0, delay_low} - {1'b0, ramp_min};

  assign p_scaled = (PROB_W+3)'(p) << coupling_shift;
  assign coupled  = |p_scaled[PROB_W+2:PROB_W] ? '1 : p_scaled[PROB_W-1:0];

  logic [PROB_W-1:0]  p_s3;
  logic [DELAY_W-1:0] excess_s3;
  logic [15:0]        ramp_scale_s3;
  logic [PROB_W-1:0]  coupled_s3;
  logic [15:0]        threshold_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_s3          <= '0;
      excess_s3     <= '0;
      ramp_scale_s3 <= '0;
      coupled_s3    <= '0;
      threshold_s3  <= '0;
    end else if (valid[2]) begin
      p_s3          <= p;
      excess_s3     <= ramp_excess[16] ? '0 : ramp_excess[15:0];
      ramp_scale_s3 <= ramp_scale;
      coupled_s3    <= coupled;
      threshold_s3  <= threshold;
    end
  end

  // cycle 3: multiply by the low and high bytes of the second operand
  logic [PROB_W+7:0]   square_low;
  logic [2*PROB_W-9:0] square_high;
  logic [23:0]         ramp_low;
  logic [23:0]         ramp_high;
  logic [PROB_W-1:0]   coupled_s4;
  logic [15:0]         threshold_s4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_low   <= '0;
      square_high  <= '0;
      ramp_low     <= '0;
      ramp_high    <= '0;
      coupled_s4   <= '0;
      threshold_s4 <= '0;
    end else if (valid[3]) begin
      square_low   <= p_s3 * p_s3[7:0];
      square_high  <= p_s3 * p_s3[PROB_W-1:8];
      ramp_low     <= excess_s3 * ramp_scale_s3[7:0];
      ramp_high    <= excess_s3 * ramp_scale_s3[15:8];
      coupled_s4   <= coupled_s3;
      threshold_s4 <= threshold_s3;
    end
  end

  // cycle 4: add the partial products, saturate the ramp, take the larger probability
  logic [2*PROB_W-1:0]   square;
  logic [31:0]           ramp_product;
  logic [31-RAMP_DROP:0] ramp_shifted;
  logic [PROB_W-1:0]     ramp;
  logic [PROB_W-1:0]     p_classic_s5;
  logic [PROB_W-1:0]     p_low_s5;
  logic [15:0]           threshold_s5;

  assign square       = ((2*PROB_W)'(square_high) << 8) + (2*PROB_W)'(square_low);
  assign ramp_product = {ramp_high, 8'd0} + {8'd0, ramp_low};
  assign ramp_shifted = (32-RAMP_DROP)'(ramp_product >> RAMP_DROP);
  assign ramp         = |ramp_shifted[31-RAMP_DROP:PROB_W] ? '1 : ramp_shifted[PROB_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_classic_s5 <= '0;
      p_low_s5     <= '0;
      threshold_s5 <= '0;
    end else if (valid[4]) begin
      p_classic_s5 <= PROB_W'(square >> PROB_W);
      p_low_s5     <= ramp > coupled_s4 ? ramp : coupled_s4;
      threshold_s5 <= threshold_s4;
    end
  end

  // cycle 5: read the bucket, start length times probability
  logic                           protect_s6;
  logic [PROB_W+LEN_LOW_W-1:0]    charge_low;
  logic [PROB_W+LEN_W-LEN_LOW_W-1:0] charge_high;
  logic [PROB_W-1:0]              p_classic_s6;
  logic [PROB_W-1:0]              p_low_s6;
  logic [15:0]                    threshold_s6;

  assign bucket_rd_en   = valid[5] && !plain[5] && low[5] && qprot_en;
  assign bucket_rd_addr = bucket[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protect_s6   <= 1'b0;
      charge_low   <= '0;
      charge_high  <= '0;
      p_classic_s6 <= '0;
      p_low_s6     <= '0;
      threshold_s6 <= '0;
    end else begin
      protect_s6 <= bucket_rd_en;
      if (valid[5]) begin
        charge_low   <= p_low_s5 * length[5][LEN_LOW_W-1:0];
        charge_high  <= p_low_s5 * length[5][LEN_W-1:LEN_LOW_W];
        p_classic_s6 <= p_classic_s5;
        p_low_s6     <= p_low_s5;
        threshold_s6 <= threshold_s5;
      end
    end
  end

  // cycle 6: finish the product, shift and saturate the charge
  logic [PROB_W+LEN_W-1:0] charge_product;
  logic [PROB_W+LEN_W-1:0] charge_shifted;
  logic                    protect_s7;
  logic [PROB_W-1:0]       p_classic_s7;
  logic [PROB_W-1:0]       p_low_s7;

  assign charge_product = ((PROB_W+LEN_W)'(charge_high) << LEN_LOW_W) + (PROB_W+LEN_W)'(charge_low);
  assign charge_shifted = charge_product >> charge_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protect_s7       <= 1'b0;
      bucket_charge    <= '0;
      bucket_threshold <= '0;
      p_classic_s7     <= '0;
      p_low_s7         <= '0;
    end else begin
      protect_s7 <= protect_s6;
      if (valid[6]) begin
        bucket_charge    <= |charge_shifted[PROB_W+LEN_W-1:16] ? 16'hFFFF : charge_shifted[15:0];
        bucket_threshold <= threshold_s6;
        p_classic_s7     <= p_classic_s6;
        p_low_s7         <= p_low_s6;
      end
    end
  end

  // cycle 7: the bucket update runs in queue protection
  assign bucket_update = protect_s7;
  assign bucket_index  = bucket[7];
  assign bucket_flow   = flow[7];

  logic [31:0]       random_state;
  logic [31:0]       random_step1;
  logic [31:0]       random_step2;
  logic [31:0]       random_next;
  logic              protect_s8;
  logic [PROB_W-1:0] p_classic_s8;
  logic [PROB_W-1:0] p_low_s8;

  // step the xorshift generator once per full decision
  assign random_step1 = random_state ^ (random_state << 13);
  assign random_step2 = random_step1 ^ (random_step1 >> 17);
  assign random_next  = random_step2 ^ (random_step2 << 5);

  assign random_step = valid[7] && !plain[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      random_state <= SEED_RESET;
    end else if (seed_load) begin
      random_state <= seed_value == '0 ? 32'd1 : seed_value;
    end else if (random_step) begin
      random_state <= random_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protect_s8   <= 1'b0;
      p_classic_s8 <= '0;
      p_low_s8     <= '0;
    end else begin
      protect_s8 <= protect_s7;
      if (valid[7]) begin
        p_classic_s8 <= p_classic_s7;
        p_low_s8     <= p_low_s7;
      end
    end
  end

  // cycle 8: draw and decide
  logic [PROB_W-1:0] random;
  logic              hit_classic;
  logic              hit_low;
  logic              redirected;
  logic              drop;
  logic              mark;

  assign random      = random_state[31:32-PROB_W];
  assign hit_classic = random < p_classic_s8;
  assign hit_low     = random < p_low_s8;
  assign redirected  = protect_s8 && redirect;

  always_comb begin
    drop = 1'b0;
    mark = 1'b0;
    if (aqm_en && !plain[8]) begin
      if (!low[8]) begin
        drop = hit_classic && !(ect0[8] && classic_ecn);
        mark = hit_classic && ect0[8] && classic_ecn;
      end else if (redirected) begin
        mark = hit_classic;
      end else begin
        mark = hit_low;
      end
    end
  end

  // register the verdict at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_data  <= '0;
    end else begin
      verdict_valid <= valid[8];
      if (valid[8]) begin
        verdict_data <= {flow[8], low[8] && !redirected, drop, mark, redirected, plain[8], 3'b000};
      end
    end
  end

endmodule

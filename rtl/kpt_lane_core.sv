module kpt_lane_core #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0]        phase,
  input  logic              period_start,
  input  logic [35:0]       stamp_period,
  input  logic [3:0]        sample_valid,
  input  logic [3:0][13:0]  sample_value,
  input  logic [3:0]        chan_enable,
  input  logic              hold,
  input  logic              flush,
  input  logic [3:0]        chan_flush,
  output logic [3:0]        chan_busy,

  output logic              mem_req,
  output logic              mem_write,
  output logic [5:0]        mem_addr,
  output logic [63:0]       mem_wdata,
  output logic [63:0]       mem_wmask,
  input  logic [63:0]       mem_rdata,

  input  logic              host_req,
  input  logic              host_write,
  input  logic [5:0]        host_addr,
  input  logic [63:0]       host_wdata,
  input  logic [63:0]       host_wmask,
  output logic              host_ack,
  output logic [63:0]       host_rdata,

  output logic              rec_valid,
  output logic [63:0]       rec_data,
  output logic              rec_end
);

  localparam int GUARD = 2;
  localparam int RELEASE = 2 * GUARD;
  localparam logic signed [31:0] TERM_LIMIT = 32'sd1 << 30;

  function automatic logic signed [15:0] saturate16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end else if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [31:0] at_least_one(input logic signed [31:0] value);
    return (value < 32'sd1) ? 32'sd1 : value;
  endfunction

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [14:0] mantissa_of(input logic [31:0] value, input logic [4:0] exponent);
    if (exponent <= 5'd14) begin
      return 15'(value << (5'd14 - exponent));
    end
    return 15'(value >> (exponent - 5'd14));
  endfunction

  function automatic logic signed [15:0] scale_term(input logic signed [31:0] value, input logic [4:0] exponent);
    logic signed [47:0] wide;
    wide = 48'(value);
    if (exponent <= 5'd12) begin
      wide = wide <<< (5'd12 - exponent);
    end else begin
      wide = wide >>> (exponent - 5'd12);
    end
    return saturate16(wide);
  endfunction

  function automatic logic signed [31:0] scale_product(input logic signed [31:0] value, input logic [4:0] exponent);
    if (exponent >= 5'd24) begin
      return value <<< (exponent - 5'd24);
    end
    return value >>> (5'd24 - exponent);
  endfunction

  function automatic logic signed [34:0] raise_to(input logic signed [34:0] value, input logic [15:0] minimum);
    return (value < $signed({19'd0, minimum})) ? $signed({19'd0, minimum}) : value;
  endfunction

  function automatic logic signed [31:0] limit_term(input logic signed [34:0] value);
    return (value > 35'(TERM_LIMIT)) ? TERM_LIMIT : value[31:0];
  endfunction

  logic [3:0] cycle;
  logic [1:0] slot;
  logic [3:0] kill;

  assign cycle = phase[3:0];
  assign slot = phase[5:4];
  assign kill = flush ? 4'hf : chan_flush;

  // stage 1: read and predict the measurement

  logic              pr_valid;
  logic              pr_fresh;
  logic [1:0]        pr_chan;
  logic [13:0]       pr_sample;
  logic [14:0]       pr_threshold;
  logic [14:0]       pr_gain;
  logic signed [15:0] pr_offset;
  logic [2:0]        pr_pole;
  logic [4:0]        pr_step;
  logic [3:0]        pr_noise_shift;
  logic [3:0]        pr_process_shift;
  logic [15:0]       pr_noise_min;
  logic [15:0]       pr_process_min;
  logic signed [31:0] pr_b;
  logic signed [31:0] pr_a;
  logic signed [31:0] pr_s;
  logic signed [31:0] pr_pbb;
  logic signed [31:0] pr_pba;
  logic signed [31:0] pr_paa;
  logic signed [31:0] pr_pbs;
  logic signed [31:0] pr_pas;
  logic signed [31:0] pr_pss;
  logic signed [31:0] pr_noise;
  logic signed [31:0] pr_process;
  logic signed [31:0] pr_innovation;
  logic signed [15:0] pr_e16;
  logic signed [31:0] pr_cb;
  logic signed [31:0] pr_ca;
  logic signed [31:0] pr_cs;
  logic signed [31:0] pr_total;
  logic signed [31:0] pr_square;
  logic signed [14:0] pr_rise;
  logic [4:0]        pr_exponent;
  logic [14:0]       pr_mantissa;

  logic [3:0]        fresh;
  logic              start;
  logic signed [15:0] mul_predict_a;
  logic signed [15:0] mul_predict_b;
  logic signed [31:0] mul_predict_product;

  assign start = sample_valid[slot] && chan_enable[slot] && !hold && !kill[slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 4'hf;
    end else begin
      if (cycle == 4'd1 && !chan_enable[slot]) begin
        fresh[slot] <= 1'b1;
      end else if (cycle == 4'd1 && start) begin
        fresh[slot] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (kill[k]) begin
          fresh[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
      pr_fresh <= 1'b0;
      pr_chan <= '0;
      pr_sample <= '0;
      pr_threshold <= '0;
      pr_gain <= '0;
      pr_offset <= '0;
      pr_pole <= '0;
      pr_step <= '0;
      pr_noise_shift <= '0;
      pr_process_shift <= '0;
      pr_noise_min <= '0;
      pr_process_min <= '0;
      pr_b <= '0;
      pr_a <= '0;
      pr_s <= '0;
      pr_pbb <= '0;
      pr_pba <= '0;
      pr_paa <= '0;
      pr_pbs <= '0;
      pr_pas <= '0;
      pr_pss <= '0;
      pr_noise <= '0;
      pr_process <= '0;
      pr_innovation <= '0;
      pr_e16 <= '0;
      pr_cb <= '0;
      pr_ca <= '0;
      pr_cs <= '0;
      pr_total <= '0;
      pr_square <= '0;
      pr_rise <= '0;
      pr_exponent <= '0;
      pr_mantissa <= '0;
    end else begin
      case (cycle)
        4'd0: begin
          pr_chan <= slot;
        end
        4'd1: begin
          pr_valid <= start;
          pr_fresh <= fresh[slot];
          pr_sample <= sample_value[slot];
        end
        4'd3: begin
          pr_threshold <= mem_rdata[14:0];
          pr_gain <= mem_rdata[30:16];
          pr_offset <= mem_rdata[47:32];
          pr_pole <= mem_rdata[50:48];
          pr_step <= mem_rdata[55:51];
          pr_noise_shift <= mem_rdata[59:56];
          pr_process_shift <= mem_rdata[63:60];
        end
        4'd4: begin
          pr_noise_min <= mem_rdata[15:0];
          pr_process_min <= mem_rdata[47:32];
        end
        4'd5: begin
          pr_b <= mem_rdata[31:0];
          pr_a <= mem_rdata[63:32];
          pr_innovation <= mem_rdata[31:0] + mem_rdata[63:32];
        end
        4'd6: begin
          pr_s <= mem_rdata[31:0];
          pr_pbb <= mem_rdata[63:32];
          pr_innovation <= pr_innovation - $signed(mem_rdata[31:0]);
        end
        4'd7: begin
          pr_pba <= mem_rdata[31:0];
          pr_paa <= mem_rdata[63:32];
          pr_innovation <= $signed({10'd0, pr_sample, 8'd0}) - pr_innovation;
        end
        4'd8: begin
          pr_pbs <= mem_rdata[31:0];
          pr_pas <= mem_rdata[63:32];
          pr_e16 <= saturate16(48'(pr_innovation >>> 7));
          pr_cb <= pr_pbb + pr_pba;
          pr_ca <= pr_pba + pr_paa;
        end
        4'd9: begin
          pr_pss <= mem_rdata[31:0];
          pr_noise <= mem_rdata[63:32];
          pr_cb <= pr_cb - pr_pbs;
          pr_ca <= pr_ca - pr_pas;
          pr_cs <= pr_pbs + pr_pas;
        end
        4'd10: begin
          pr_process <= mem_rdata[31:0];
          pr_rise <= $signed({1'b0, pr_sample}) - $signed({1'b0, mem_rdata[45:32]});
          pr_cs <= pr_cs - pr_pss;
          pr_total <= pr_cb + pr_ca;
        end
        4'd11: begin
          pr_total <= pr_total - pr_cs;
        end
        4'd12: begin
          pr_total <= pr_total + pr_noise;
          pr_square <= mul_predict_product;
        end
        4'd13: begin
          pr_exponent <= leading_one(at_least_one(pr_total));
        end
        4'd14: begin
          pr_mantissa <= mantissa_of(at_least_one(pr_total), pr_exponent);
        end
        default: begin
        end
      endcase
      if (kill[pr_chan] && cycle != 4'd1) begin
        pr_valid <= 1'b0;
      end
    end
  end

  // innovation square, then threshold times the normalized total
  always_comb begin
    if (cycle == 4'd15) begin
      mul_predict_a = $signed({1'b0, pr_threshold});
      mul_predict_b = $signed({1'b0, pr_mantissa});
    end else begin
      mul_predict_a = pr_e16;
      mul_predict_b = pr_e16;
    end
  end

  kpt_mul u_mul_predict (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mul_predict_a),
    .b       (mul_predict_b),
    .product (mul_predict_product)
  );

  // stage 2: detector, step restart and reciprocal

  logic              in_valid;
  logic [1:0]        in_chan;
  logic [13:0]       in_sample;
  logic [14:0]       in_gain;
  logic signed [15:0] in_offset;
  logic [2:0]        in_pole;
  logic [4:0]        in_step;
  logic signed [34:0] in_noise_work;
  logic signed [15:0] in_scaled;
  logic signed [31:0] in_scale_input;
  logic [3:0]        in_noise_shift;
  logic [3:0]        in_process_shift;
  logic [15:0]       in_noise_min;
  logic [15:0]       in_process_min;
  logic signed [31:0] in_b;
  logic signed [31:0] in_a;
  logic signed [31:0] in_s;
  logic signed [31:0] in_pbb;
  logic signed [31:0] in_pba;
  logic signed [31:0] in_paa;
  logic signed [31:0] in_pbs;
  logic signed [31:0] in_pas;
  logic signed [31:0] in_pss;
  logic signed [31:0] in_noise;
  logic signed [31:0] in_process;
  logic signed [15:0] in_e16;
  logic signed [31:0] in_square;
  logic signed [31:0] in_cb;
  logic signed [31:0] in_ca;
  logic signed [31:0] in_cs;
  logic signed [31:0] in_total;
  logic signed [14:0] in_rise;
  logic [4:0]        in_exponent;
  logic [4:0]        in_exponent2;
  logic [14:0]       in_mantissa2;
  logic signed [31:0] in_step_value;
  logic signed [31:0] in_step_alpha;
  logic signed [31:0] in_step_alpha2;
  logic signed [31:0] in_gain_step;
  logic signed [31:0] in_shaper_step;
  logic signed [31:0] in_total_step;
  logic [32:0]       in_limit;
  logic              in_flag;
  logic              in_reopen;
  logic              in_quiet;
  logic signed [15:0] in_cn_b;
  logic signed [15:0] in_cn_a;
  logic signed [15:0] in_cn_s;
  logic signed [16:0] div_denominator;
  logic signed [17:0] div_remainder;
  logic [3:0]        div_quotient;
  logic [3:0]        div_fraction;
  logic signed [17:0] div_doubled;

  logic              det_open_valid;
  logic [2:0]        det_open_age;
  logic              det_open_pending;
  logic [14:0]       det_open_rise;
  logic              det_release_valid;
  logic              det_release_pileup;
  logic [15:0]       det_release_amplitude;
  logic [35:0]       det_release_period;
  logic [3:0]        det_release_fraction;
  logic [1:0]        det_release_source;
  logic [3:0]        det_busy;
  logic              candidate;
  logic              armed;
  logic [35:0]       stamp_hold;
  logic [14:0]       recip_seed;
  logic [14:0]       in_seed;
  logic [14:0]       in_reciprocal;
  logic signed [15:0] recip_correction;

  logic              cal_pending;
  logic signed [17:0] cal_raw;
  logic signed [15:0] mul_gain_a;
  logic signed [15:0] mul_gain_b;
  logic signed [31:0] mul_gain_product;

  // stage 2 of slot k's channel ends at phase 16k + 31, possibly in the next period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_hold <= '0;
    end else if (phase == 6'd16) begin
      stamp_hold <= stamp_period;
    end
  end

  // one shifter scales the three terms in turn
  always_comb begin
    case (cycle)
      4'd6: in_scale_input = in_cb;
      4'd7: in_scale_input = in_ca;
      default: in_scale_input = in_cs;
    endcase
  end

  assign in_scaled = scale_term(in_scale_input, in_exponent2);

  assign candidate = (in_e16 > 16'sd0) && ({1'b0, in_square} > in_limit);
  assign armed = !det_open_valid || det_open_age >= 3'(GUARD);
  assign div_doubled = div_remainder <<< 1;

  always_comb begin
    if (in_rise <= 15'sd0) begin
      div_fraction = 4'd0;
    end else if (div_denominator <= 17'sd0 || 17'(in_rise) >= div_denominator) begin
      div_fraction = 4'd15;
    end else begin
      div_fraction = div_quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chan <= '0;
      in_sample <= '0;
      in_gain <= '0;
      in_offset <= '0;
      in_pole <= '0;
      in_step <= '0;
      in_noise_work <= '0;
      in_noise_shift <= '0;
      in_process_shift <= '0;
      in_noise_min <= '0;
      in_process_min <= '0;
      in_b <= '0;
      in_a <= '0;
      in_s <= '0;
      in_pbb <= '0;
      in_pba <= '0;
      in_paa <= '0;
      in_pbs <= '0;
      in_pas <= '0;
      in_pss <= '0;
      in_noise <= '0;
      in_process <= '0;
      in_e16 <= '0;
      in_square <= '0;
      in_cb <= '0;
      in_ca <= '0;
      in_cs <= '0;
      in_total <= '0;
      in_rise <= '0;
      in_exponent <= '0;
      in_exponent2 <= '0;
      in_mantissa2 <= '0;
      in_step_value <= '0;
      in_step_alpha <= '0;
      in_step_alpha2 <= '0;
      in_gain_step <= '0;
      in_shaper_step <= '0;
      in_total_step <= '0;
      in_limit <= '0;
      in_flag <= 1'b0;
      in_reopen <= 1'b0;
      in_quiet <= 1'b0;
      in_cn_b <= '0;
      in_cn_a <= '0;
      in_cn_s <= '0;
      div_denominator <= '0;
      div_remainder <= '0;
      div_quotient <= '0;
      in_seed <= '0;
      in_reciprocal <= '0;
    end else begin
      case (cycle)
        4'd0: begin
          in_step_value <= 32'sd1 <<< in_step;
          in_noise_work <= (in_square >= 32'sd33554432) ? 35'sh7fffffff : 35'(in_square <<< 6);
        end
        4'd1: begin
          in_step_alpha <= in_step_value - (in_step_value >>> in_pole);
          in_gain_step <= in_step_value >>> in_pole;
          in_noise_work <= in_noise_work - 35'(in_total);
        end
        4'd2: begin
          in_step_alpha2 <= in_step_alpha - (in_step_alpha >>> in_pole);
          in_shaper_step <= in_step_alpha >>> in_pole;
          in_noise_work <= 35'(in_noise) + (in_noise_work >>> in_noise_shift);
          in_limit <= (in_exponent >= 5'd28) ? (33'(mul_predict_product) << (in_exponent - 5'd28))
                                             : (33'(mul_predict_product) >> (5'd28 - in_exponent));
          div_denominator <= 17'($signed(det_open_rise)) + 17'(in_rise);
          div_remainder <= 18'(in_rise);
          div_quotient <= '0;
        end
        4'd3: begin
          in_total_step <= in_gain_step - in_shaper_step;
          in_noise_work <= raise_to(in_noise_work, in_noise_min);
          in_flag <= in_valid && candidate && armed;
          in_reopen <= in_valid && !(candidate && armed) && det_open_valid && det_open_age != 3'd0 && det_open_age < 3'(GUARD);
          in_quiet <= !(candidate && armed) && !det_open_valid;
        end
        4'd4: begin
          if (in_quiet) begin
            in_noise <= limit_term(in_noise_work);
          end
          if (in_flag) begin
            in_b <= in_b + in_a;
            in_a <= '0;
            in_pbb <= in_pbb + in_paa;
            in_paa <= in_step_value;
            in_pbs <= in_pbs + in_pas;
            in_pas <= in_step_alpha;
            in_pss <= in_pss + in_step_alpha2;
            in_cb <= in_cb + in_ca;
            in_ca <= in_gain_step;
            in_cs <= in_cs + in_shaper_step;
            in_total <= in_total + in_total_step;
          end else if (in_reopen) begin
            in_paa <= in_paa + in_step_value;
            in_pas <= in_pas + in_step_alpha;
            in_pss <= in_pss + in_step_alpha2;
            in_ca <= in_ca + in_gain_step;
            in_cs <= in_cs + in_shaper_step;
            in_total <= in_total + in_total_step;
          end
        end
        4'd5: begin
          if (in_flag) begin
            in_pbb <= in_pbb + (in_pba <<< 1);
            in_pba <= '0;
          end
          in_exponent2 <= leading_one(at_least_one(in_total));
        end
        4'd6: begin
          in_mantissa2 <= mantissa_of(at_least_one(in_total), in_exponent2);
          in_cn_b <= in_scaled;
        end
        4'd7: begin
          in_cn_a <= in_scaled;
          in_seed <= recip_seed;
        end
        4'd8: begin
          in_cn_s <= in_scaled;
        end
        4'd13: begin
          in_reciprocal <= mul_gain_product[28:14];
        end
        default: begin
        end
      endcase

      // fraction of the rise, four restoring steps
      if (cycle >= 4'd3 && cycle <= 4'd6) begin
        if (div_doubled >= 18'(div_denominator)) begin
          div_remainder <= div_doubled - 18'(div_denominator);
          div_quotient <= {div_quotient[2:0], 1'b1};
        end else begin
          div_remainder <= div_doubled;
          div_quotient <= {div_quotient[2:0], 1'b0};
        end
      end

      // hand-over from stage 1
      if (cycle == 4'd15) begin
        in_valid <= pr_valid && !kill[pr_chan];
        in_chan <= pr_chan;
        in_sample <= pr_sample;
        in_gain <= pr_gain;
        in_offset <= pr_offset;
        in_pole <= pr_pole;
        in_step <= pr_step;
        in_noise_shift <= pr_noise_shift;
        in_process_shift <= pr_process_shift;
        in_noise_min <= pr_noise_min;
        in_process_min <= pr_process_min;
        in_b <= pr_b;
        in_a <= pr_a;
        in_s <= pr_s;
        in_pbb <= pr_pbb;
        in_pba <= pr_pba;
        in_paa <= pr_paa;
        in_pbs <= pr_pbs;
        in_pas <= pr_pas;
        in_pss <= pr_pss;
        in_noise <= pr_noise;
        in_process <= pr_process;
        in_e16 <= pr_e16;
        in_square <= pr_square;
        in_cb <= pr_cb;
        in_ca <= pr_ca;
        in_cs <= pr_cs;
        in_total <= pr_total;
        in_rise <= pr_rise;
        in_exponent <= pr_exponent;
      end else if (kill[in_chan]) begin
        in_valid <= 1'b0;
      end
    end
  end

  kpt_recip u_recip (
    .index    (in_mantissa2[13:9]),
    .seed     (recip_seed)
  );

  // shared by the calibration (cycle 1) and the Newton step (cycles 7 and 10)
  assign recip_correction = 16'(17'd32768 - {1'b0, mul_gain_product[29:14]});

  always_comb begin
    case (cycle)
      4'd7: begin
        mul_gain_a = $signed({1'b0, in_mantissa2});
        mul_gain_b = $signed({1'b0, recip_seed});
      end
      4'd10: begin
        mul_gain_a = $signed({1'b0, in_seed});
        mul_gain_b = recip_correction;
      end
      default: begin
        mul_gain_a = $signed(det_release_amplitude);
        mul_gain_b = $signed({1'b0, in_gain});
      end
    endcase
  end

  kpt_mul u_mul_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mul_gain_a),
    .b       (mul_gain_b),
    .product (mul_gain_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_pending <= 1'b0;
      cal_raw <= '0;
      rec_valid <= 1'b0;
      rec_data <= '0;
      rec_end <= 1'b0;
    end else begin
      rec_valid <= 1'b0;
      rec_end <= phase == 6'd8;
      if (cycle == 4'd1) begin
        cal_pending <= det_release_valid;
      end else if (kill[det_release_source]) begin
        cal_pending <= 1'b0;
      end
      if (cycle == 4'd4) begin
        cal_raw <= 18'(mul_gain_product >>> 14) + 18'(in_offset);
      end
      if (cycle == 4'd5 && cal_pending && !kill[det_release_source]) begin
        rec_valid <= 1'b1;
        rec_data[63:58] <= 6'(LANE * 4) + {4'd0, det_release_source};
        rec_data[57] <= det_release_pileup;
        rec_data[56] <= cal_raw < 18'sd0 || cal_raw > 18'sd65535;
        if (cal_raw < 18'sd0) begin
          rec_data[55:40] <= 16'd0;
        end else if (cal_raw > 18'sd65535) begin
          rec_data[55:40] <= 16'hffff;
        end else begin
          rec_data[55:40] <= cal_raw[15:0];
        end
        rec_data[39:4] <= det_release_period;
        rec_data[3:0] <= det_release_fraction;
      end
    end
  end

  // stage 3: gain, state and noise update

  logic              up_valid;
  logic [1:0]        up_chan;
  logic [13:0]       up_sample;
  logic [2:0]        up_pole;
  logic [3:0]        up_process_shift;
  logic [15:0]       up_process_min;
  logic signed [31:0] up_b;
  logic signed [31:0] up_a;
  logic signed [31:0] up_s;
  logic signed [31:0] up_pbb;
  logic signed [31:0] up_pba;
  logic signed [31:0] up_paa;
  logic signed [31:0] up_pbs;
  logic signed [31:0] up_pas;
  logic signed [31:0] up_pss;
  logic signed [31:0] up_noise;
  logic signed [31:0] up_process;
  logic signed [15:0] up_e16;
  logic signed [15:0] up_cn_b;
  logic signed [15:0] up_cn_a;
  logic signed [15:0] up_cn_s;
  logic [14:0]       up_reciprocal;
  logic [4:0]        up_exponent;
  logic              up_quiet;
  logic signed [15:0] up_k_b;
  logic signed [15:0] up_k_a;
  logic signed [15:0] up_k_s;
  logic signed [15:0] up_drift;
  logic signed [34:0] up_process_work;
  logic signed [15:0] mul_update_a;
  logic signed [15:0] mul_update_b;
  logic signed [31:0] mul_update_product;
  logic signed [31:0] up_delta;

  assign up_delta = mul_update_product >>> 5;

  always_comb begin
    case (cycle)
      4'd0: begin
        mul_update_a = up_cn_b;
        mul_update_b = $signed({1'b0, up_reciprocal});
      end
      4'd1: begin
        mul_update_a = up_cn_a;
        mul_update_b = $signed({1'b0, up_reciprocal});
      end
      4'd2: begin
        mul_update_a = up_cn_s;
        mul_update_b = $signed({1'b0, up_reciprocal});
      end
      4'd4: begin
        mul_update_a = up_k_b;
        mul_update_b = up_e16;
      end
      4'd5: begin
        mul_update_a = up_k_a;
        mul_update_b = up_e16;
      end
      4'd6: begin
        mul_update_a = up_k_s;
        mul_update_b = up_e16;
      end
      default: begin
        mul_update_a = up_drift;
        mul_update_b = up_drift;
      end
    endcase
  end

  kpt_mul u_mul_update (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mul_update_a),
    .b       (mul_update_b),
    .product (mul_update_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_chan <= '0;
      up_sample <= '0;
      up_pole <= '0;
      up_process_shift <= '0;
      up_process_min <= '0;
      up_b <= '0;
      up_a <= '0;
      up_s <= '0;
      up_pbb <= '0;
      up_pba <= '0;
      up_paa <= '0;
      up_pbs <= '0;
      up_pas <= '0;
      up_pss <= '0;
      up_noise <= '0;
      up_process <= '0;
      up_e16 <= '0;
      up_cn_b <= '0;
      up_cn_a <= '0;
      up_cn_s <= '0;
      up_reciprocal <= '0;
      up_exponent <= '0;
      up_quiet <= 1'b0;
      up_k_b <= '0;
      up_k_a <= '0;
      up_k_s <= '0;
      up_drift <= '0;
      up_process_work <= '0;
    end else begin
      case (cycle)
        4'd3: begin
          up_k_b <= saturate16(48'(mul_update_product >>> 14));
        end
        4'd4: begin
          up_k_a <= saturate16(48'(mul_update_product >>> 14));
        end
        4'd5: begin
          up_k_s <= saturate16(48'(mul_update_product >>> 14));
        end
        4'd7: begin
          up_b <= up_b + up_delta;
          up_drift <= saturate16(48'(mul_update_product >>> 9));
        end
        4'd8: begin
          up_a <= up_a + up_delta;
        end
        4'd9: begin
          up_s <= up_s + up_delta;
        end
        4'd10: begin
          up_s <= up_s - (up_s >>> up_pole);
        end
        4'd11: begin
          up_process_work <= 35'(mul_update_product);
        end
        4'd12: begin
          up_process_work <= up_process_work - 35'(up_process);
        end
        4'd13: begin
          up_process_work <= 35'(up_process) + (up_process_work >>> up_process_shift);
        end
        4'd14: begin
          up_process_work <= raise_to(up_process_work, up_process_min);
        end
        default: begin
        end
      endcase

      // hand-over from stage 2
      if (cycle == 4'd15) begin
        up_valid <= in_valid && !kill[in_chan];
        up_chan <= in_chan;
        up_sample <= in_sample;
        up_pole <= in_pole;
        up_process_shift <= in_process_shift;
        up_process_min <= in_process_min;
        up_b <= in_b;
        up_a <= in_a;
        up_s <= in_s;
        up_pbb <= in_pbb;
        up_pba <= in_pba;
        up_paa <= in_paa;
        up_pbs <= in_pbs;
        up_pas <= in_pas;
        up_pss <= in_pss;
        up_noise <= in_noise;
        up_process <= in_process;
        up_e16 <= in_e16;
        up_cn_b <= in_cn_b;
        up_cn_a <= in_cn_a;
        up_cn_s <= in_cn_s;
        up_reciprocal <= in_reciprocal;
        up_exponent <= in_exponent2;
        up_quiet <= in_quiet;
      end else if (kill[up_chan]) begin
        up_valid <= 1'b0;
      end
    end
  end

  kpt_detector #(
    .RELEASE (RELEASE)
  ) u_detector (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .chan_flush        (chan_flush),
    .release_strobe    (cycle == 4'd0 && !hold),
    .release_channel   (in_chan),
    .release_valid     (det_release_valid),
    .release_pileup    (det_release_pileup),
    .release_amplitude (det_release_amplitude),
    .release_period    (det_release_period),
    .release_fraction  (det_release_fraction),
    .release_source    (det_release_source),
    .query_channel     (in_chan),
    .open_valid        (det_open_valid),
    .open_age          (det_open_age),
    .open_pending      (det_open_pending),
    .open_rise         (det_open_rise),
    .action_strobe     (cycle == 4'd7 && in_valid && !kill[in_chan]),
    .action_channel    (in_chan),
    .action_resolve    (det_open_valid && det_open_pending),
    .action_fraction   (div_fraction),
    .action_flag       (in_flag),
    .action_period     (stamp_hold),
    .action_rise       (in_rise),
    .amplitude_strobe  (cycle == 4'd9 && up_valid && !kill[up_chan]),
    .amplitude_channel (up_chan),
    .amplitude_value   (saturate16(48'(up_a >>> 7))),
    .busy              (det_busy)
  );

  // stage 4: covariance update, prediction and write-back

  logic              cv_valid;
  logic [1:0]        cv_chan;
  logic [13:0]       cv_sample;
  logic [2:0]        cv_pole;
  logic [4:0]        cv_exponent;
  logic signed [15:0] cv_k_b;
  logic signed [15:0] cv_k_a;
  logic signed [15:0] cv_k_s;
  logic signed [15:0] cv_cn_b;
  logic signed [15:0] cv_cn_a;
  logic signed [15:0] cv_cn_s;
  logic signed [31:0] cv_b;
  logic signed [31:0] cv_a;
  logic signed [31:0] cv_s;
  logic signed [31:0] cv_pbb;
  logic signed [31:0] cv_pba;
  logic signed [31:0] cv_paa;
  logic signed [31:0] cv_pbs;
  logic signed [31:0] cv_pas;
  logic signed [31:0] cv_pss;
  logic signed [31:0] cv_noise;
  logic signed [31:0] cv_process;
  logic signed [31:0] cv_process_next;
  logic signed [31:0] cv_reduction;
  logic signed [15:0] mul_cov_a;
  logic signed [15:0] mul_cov_b;
  logic signed [31:0] mul_cov_product;

  always_comb begin
    case (cycle)
      4'd0: begin
        mul_cov_a = cv_k_b;
        mul_cov_b = cv_cn_b;
      end
      4'd1: begin
        mul_cov_a = cv_k_b;
        mul_cov_b = cv_cn_a;
      end
      4'd2: begin
        mul_cov_a = cv_k_a;
        mul_cov_b = cv_cn_a;
      end
      4'd3: begin
        mul_cov_a = cv_k_b;
        mul_cov_b = cv_cn_s;
      end
      4'd4: begin
        mul_cov_a = cv_k_a;
        mul_cov_b = cv_cn_s;
      end
      default: begin
        mul_cov_a = cv_k_s;
        mul_cov_b = cv_cn_s;
      end
    endcase
  end

  kpt_mul u_mul_cov (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mul_cov_a),
    .b       (mul_cov_b),
    .product (mul_cov_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_valid <= 1'b0;
      cv_chan <= '0;
      cv_sample <= '0;
      cv_pole <= '0;
      cv_exponent <= '0;
      cv_k_b <= '0;
      cv_k_a <= '0;
      cv_k_s <= '0;
      cv_cn_b <= '0;
      cv_cn_a <= '0;
      cv_cn_s <= '0;
      cv_b <= '0;
      cv_a <= '0;
      cv_s <= '0;
      cv_pbb <= '0;
      cv_pba <= '0;
      cv_paa <= '0;
      cv_pbs <= '0;
      cv_pas <= '0;
      cv_pss <= '0;
      cv_noise <= '0;
      cv_process <= '0;
      cv_process_next <= '0;
      cv_reduction <= '0;
    end else begin
      if (cycle >= 4'd3 && cycle <= 4'd8) begin
        cv_reduction <= scale_product(mul_cov_product, cv_exponent);
      end
      case (cycle)
        4'd4: begin
          cv_pbb <= cv_pbb - cv_reduction;
        end
        4'd5: begin
          cv_pba <= cv_pba - cv_reduction;
          cv_pbb <= cv_pbb + cv_process;
        end
        4'd6: begin
          cv_paa <= cv_paa - cv_reduction;
        end
        4'd7: begin
          cv_pbs <= cv_pbs - cv_reduction;
        end
        4'd8: begin
          cv_pas <= cv_pas - cv_reduction;
          cv_pbs <= cv_pbs - (cv_pbs >>> cv_pole);
        end
        4'd9: begin
          cv_pss <= cv_pss - cv_reduction;
          cv_pas <= cv_pas - (cv_pas >>> cv_pole);
        end
        4'd10: begin
          cv_pss <= cv_pss - (cv_pss >>> cv_pole);
        end
        4'd11: begin
          cv_pss <= cv_pss - (cv_pss >>> cv_pole);
        end
        default: begin
        end
      endcase

      // hand-over from stage 3
      if (cycle == 4'd15) begin
        cv_valid <= up_valid && !kill[up_chan];
        cv_chan <= up_chan;
        cv_sample <= up_sample;
        cv_pole <= up_pole;
        cv_exponent <= up_exponent;
        cv_k_b <= up_k_b;
        cv_k_a <= up_k_a;
        cv_k_s <= up_k_s;
        cv_cn_b <= up_cn_b;
        cv_cn_a <= up_cn_a;
        cv_cn_s <= up_cn_s;
        cv_b <= up_b;
        cv_a <= up_a;
        cv_s <= up_s;
        cv_pbb <= up_pbb;
        cv_pba <= up_pba;
        cv_paa <= up_paa;
        cv_pbs <= up_pbs;
        cv_pas <= up_pas;
        cv_pss <= up_pss;
        cv_noise <= up_noise;
        cv_process <= up_process;
        cv_process_next <= up_quiet ? limit_term(up_process_work) : up_process;
      end else if (kill[cv_chan]) begin
        cv_valid <= 1'b0;
      end
    end
  end

  // state memory program and host accesses

  logic              host_pending;
  logic              host_issue;
  logic [1:0]        host_read_pipe;
  logic              program_read;
  logic              program_write;
  logic [3:0]        state_word;

  assign host_issue = host_pending && !hold && (cycle == 4'd14 || cycle == 4'd15);
  assign program_read = !hold && (cycle <= 4'd1 || (cycle <= 4'd7 && pr_valid));
  assign program_write = !hold && cycle >= 4'd8 && cycle <= 4'd13 && cv_valid;
  assign state_word = (cycle <= 4'd7) ? cycle - 4'd2 + (pr_fresh ? 4'd6 : 4'd0) : cycle - 4'd8;

  always_comb begin
    mem_req = 1'b0;
    mem_write = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    mem_wmask = '1;
    if (host_issue) begin
      mem_req = 1'b1;
      mem_write = host_write;
      mem_addr = host_addr;
      mem_wdata = host_wdata;
      mem_wmask = host_wmask;
    end else if (program_read) begin
      mem_req = 1'b1;
      if (cycle == 4'd0) begin
        mem_addr = {slot, 4'd12};
      end else if (cycle == 4'd1) begin
        mem_addr = {slot, 4'd13};
      end else begin
        mem_addr = {pr_chan, state_word};
      end
    end else if (program_write) begin
      mem_req = 1'b1;
      mem_write = 1'b1;
      mem_addr = {cv_chan, state_word};
      case (cycle)
        4'd8: mem_wdata = {cv_a, cv_b};
        4'd9: mem_wdata = {cv_pbb, cv_s};
        4'd10: mem_wdata = {cv_paa, cv_pba};
        4'd11: mem_wdata = {cv_pas, cv_pbs};
        4'd12: mem_wdata = {cv_noise, cv_pss};
        default: mem_wdata = {18'd0, cv_sample, cv_process_next};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_read_pipe <= '0;
      host_ack <= 1'b0;
    end else begin
      if (host_req) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_read_pipe <= {host_read_pipe[0], host_issue && !host_write};
      host_ack <= (host_issue && host_write) || host_read_pipe[1];
    end
  end

  // the read word stays on mem_rdata for at least two cycles, the program reads no earlier
  assign host_rdata = mem_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chan_busy[k] = det_busy[k]
                   || (pr_valid && pr_chan == 2'(k))
                   || (in_valid && in_chan == 2'(k))
                   || (up_valid && up_chan == 2'(k))
                   || (cv_valid && cv_chan == 2'(k))
                   || (cal_pending && det_release_source == 2'(k));
    end
  end

  // at most 60 program accesses in a period, so at least 4 cycles stay free for the host
  logic [6:0] access_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_count <= '0;
    end else if (period_start) begin
      access_count <= 7'(program_read || program_write);
    end else begin
      access_count <= access_count + 7'(program_read || program_write);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) period_start |-> access_count <= 7'd60);

endmodule

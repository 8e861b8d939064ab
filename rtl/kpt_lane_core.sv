module kpt_lane_core
  import kpt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [5:0]        phase,
  input  logic              period_start,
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
  output logic [LANE_RECORD_MSB:0] rec_data,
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
    logic [45:0] wide;
    wide = {value, 14'd0} >> exponent;
    return wide[14:0];
  endfunction

  // a right shift of value * 2^12 gives both directions of the shift about exponent 12
  function automatic logic signed [15:0] scale_term(input logic signed [31:0] value, input logic [4:0] exponent);
    logic signed [43:0] wide;
    wide = $signed({value, 12'd0}) >>> exponent;
    return saturate16(48'(wide));
  endfunction

  // likewise a right shift of value * 2^7 by 31 - exponent
  function automatic logic signed [31:0] scale_product(input logic signed [32:0] value, input logic [4:0] exponent);
    logic signed [39:0] wide;
    wide = $signed({value, 7'd0}) >>> (~exponent);
    return wide[31:0];
  endfunction

  function automatic logic signed [31:0] clamp_term(input logic signed [34:0] value, input logic [15:0] minimum);
    if (value < $signed({19'd0, minimum})) begin
      return 32'({16'd0, minimum});
    end else if (value > 35'(TERM_LIMIT)) begin
      return TERM_LIMIT;
    end
    return value[31:0];
  endfunction

  // operand pairs of the two multipliers
  localparam logic [3:0] M1_CNB_R = 4'd0;
  localparam logic [3:0] M1_CNA_R = 4'd1;
  localparam logic [3:0] M1_KS_E = 4'd2;
  localparam logic [3:0] M1_KB_E = 4'd3;
  localparam logic [3:0] M1_KA_E = 4'd4;
  localparam logic [3:0] M1_KS_CNA = 4'd5;
  localparam logic [3:0] M1_KA_CNA = 4'd6;
  localparam logic [3:0] M1_KA_CNB = 4'd7;
  localparam logic [3:0] M1_THRESHOLD_M = 4'd8;
  localparam logic [3:0] M1_M2_SEED = 4'd9;
  localparam logic [3:0] M1_SEED_CORRECTION = 4'd10;

  localparam logic [3:0] M2_CNS_R = 4'd0;
  localparam logic [3:0] M2_KB_CNB = 4'd1;
  localparam logic [3:0] M2_KS_CNS = 4'd2;
  localparam logic [3:0] M2_KS_CNB = 4'd3;
  localparam logic [3:0] M2_D_D = 4'd4;
  localparam logic [3:0] M2_E_E = 4'd5;
  localparam logic [3:0] M2_A_GAIN = 4'd6;
  localparam logic [3:0] M2_G_QS = 4'd7;
  localparam logic [3:0] M2_G_QA = 4'd8;

  // update source of a program access
  localparam logic [1:0] RUN_ALWAYS = 2'd0;
  localparam logic [1:0] RUN_START = 2'd1;
  localparam logic [1:0] RUN_FIRST = 2'd2;
  localparam logic [1:0] RUN_SECOND = 2'd3;

  typedef struct packed {
    logic       read;
    logic       write;
    logic [3:0] word;
    logic [1:0] run;
    logic       shift;
    logic       host;
    logic       mul1_issue;
    logic [3:0] mul1_pair;
    logic [1:0] mul1_run;
    logic       mul2_issue;
    logic [3:0] mul2_pair;
    logic [1:0] mul2_run;
    // second phase
    logic       noise_update;
    logic       process_load;
    logic       open_gains;
    logic       open_gain_a;
    logic       correct_s;
    logic       correct_b;
    logic       correct_a;
    logic       reduce_bb;
    logic       reduce_ss;
    logic       reduce_bs;
    logic       reduce_as;
    logic       reduce_aa;
    logic       reduce_ba;
    logic       reduce_second;
    logic       reduce_difference;
    logic       step_gain_load;
    logic       spread_load;
    logic       decay_s;
    logic       decay_ss;
    logic       decay_bs;
    logic       decay_as;
    logic       divide;
    logic       fraction;
    logic       resolve;
    logic       process_work;
    logic       process_update;
    // first phase
    logic       open_noise;
    logic       word4;
    logic       word3;
    logic       word2;
    logic       word1;
    logic       word0;
    logic       coefficients;
    logic       terms_cs;
    logic       release_point;
    logic       detect;
    logic       restart_first;
    logic       restart_second;
    logic       scale_cb;
    logic       scale_cs;
    logic       scale_ca;
    logic       handover;
  } control_t;

  function automatic control_t decode(input logic [3:0] step);
    control_t c;
    c = '0;
    case (step)
      4'd0: begin
        c.read = 1'b1;
        c.word = 4'd4;
        c.run = RUN_START;
        c.shift = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_CNB_R;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_CNS_R;
        c.mul2_run = RUN_SECOND;
        c.noise_update = 1'b1;
        c.step_gain_load = 1'b1;
      end
      4'd1: begin
        c.read = 1'b1;
        c.word = 4'd3;
        c.run = RUN_FIRST;
        c.shift = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_CNA_R;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_G_QS;
        c.mul2_run = RUN_SECOND;
        c.process_load = 1'b1;
        c.open_gains = 1'b1;
      end
      4'd2: begin
        c.read = 1'b1;
        c.word = 4'd2;
        c.run = RUN_FIRST;
        c.shift = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_KS_E;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_KB_CNB;
        c.mul2_run = RUN_SECOND;
        c.open_gain_a = 1'b1;
        c.open_noise = 1'b1;
        c.divide = 1'b1;
      end
      4'd3: begin
        c.read = 1'b1;
        c.word = 4'd1;
        c.run = RUN_FIRST;
        c.shift = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_KB_E;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_KS_CNS;
        c.mul2_run = RUN_SECOND;
        c.reduce_second = 1'b1;
        c.spread_load = 1'b1;
        c.divide = 1'b1;
        c.word4 = 1'b1;
      end
      4'd4: begin
        c.read = 1'b1;
        c.word = 4'd0;
        c.run = RUN_ALWAYS;
        c.shift = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_KA_E;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_KS_CNB;
        c.mul2_run = RUN_SECOND;
        c.correct_s = 1'b1;
        c.reduce_bb = 1'b1;
        c.reduce_second = 1'b1;
        c.divide = 1'b1;
        c.word3 = 1'b1;
      end
      4'd5: begin
        c.read = 1'b1;
        c.word = 4'd12;
        c.run = RUN_ALWAYS;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_KS_CNA;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_D_D;
        c.mul2_run = RUN_SECOND;
        c.correct_b = 1'b1;
        c.reduce_ss = 1'b1;
        c.reduce_second = 1'b1;
        c.decay_s = 1'b1;
        c.divide = 1'b1;
        c.word2 = 1'b1;
      end
      4'd6: begin
        c.write = 1'b1;
        c.word = 4'd1;
        c.run = RUN_SECOND;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_KA_CNA;
        c.mul1_run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_G_QA;
        c.mul2_run = RUN_SECOND;
        c.correct_a = 1'b1;
        c.reduce_bs = 1'b1;
        c.reduce_second = 1'b1;
        c.decay_ss = 1'b1;
        c.divide = 1'b1;
        c.fraction = 1'b1;
        c.word1 = 1'b1;
      end
      4'd7: begin
        c.write = 1'b1;
        c.word = 4'd0;
        c.run = RUN_SECOND;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_KA_CNB;
        c.mul1_run = RUN_SECOND;
        c.reduce_as = 1'b1;
        c.decay_ss = 1'b1;
        c.divide = 1'b1;
        c.process_work = 1'b1;
        c.word0 = 1'b1;
      end
      4'd8: begin
        c.write = 1'b1;
        c.word = 4'd4;
        c.run = RUN_SECOND;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_THRESHOLD_M;
        c.mul1_run = RUN_FIRST;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_E_E;
        c.mul2_run = RUN_FIRST;
        c.reduce_aa = 1'b1;
        c.reduce_difference = 1'b1;
        c.decay_bs = 1'b1;
        c.divide = 1'b1;
        c.process_update = 1'b1;
        c.coefficients = 1'b1;
      end
      4'd9: begin
        c.write = 1'b1;
        c.word = 4'd5;
        c.run = RUN_SECOND;
        c.mul2_issue = 1'b1;
        c.mul2_pair = M2_A_GAIN;
        c.mul2_run = RUN_ALWAYS;
        c.reduce_ba = 1'b1;
        c.decay_as = 1'b1;
        c.divide = 1'b1;
        c.terms_cs = 1'b1;
        c.release_point = 1'b1;
      end
      4'd10: begin
        c.write = 1'b1;
        c.word = 4'd2;
        c.run = RUN_SECOND;
        c.resolve = 1'b1;
        c.detect = 1'b1;
      end
      4'd11: begin
        c.write = 1'b1;
        c.word = 4'd3;
        c.run = RUN_SECOND;
        c.restart_first = 1'b1;
      end
      4'd12: begin
        c.host = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_M2_SEED;
        c.mul1_run = RUN_FIRST;
        c.restart_second = 1'b1;
        c.scale_cb = 1'b1;
      end
      4'd13: begin
        c.read = 1'b1;
        c.word = 4'd13;
        c.run = RUN_FIRST;
        c.scale_cs = 1'b1;
      end
      4'd14: begin
        c.read = 1'b1;
        c.word = 4'd5;
        c.run = RUN_FIRST;
        c.shift = 1'b1;
        c.mul1_issue = 1'b1;
        c.mul1_pair = M1_SEED_CORRECTION;
        c.mul1_run = RUN_FIRST;
        c.scale_ca = 1'b1;
      end
      default: begin
        c.host = 1'b1;
        c.handover = 1'b1;
      end
    endcase
    return c;
  endfunction

  logic [3:0] cycle;
  logic [1:0] slot;
  logic [3:0] kill;
  control_t   ctl;

  assign cycle = phase[3:0];
  assign slot = phase[5:4];
  assign kill = flush ? 4'hf : chan_flush;

  // one-hot step register, loaded a cycle ahead, and the controls as ORs of its bits
  logic [15:0] step_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_hot <= 16'd1;
    end else begin
      step_hot <= 16'd1 << (cycle + 4'd1);
    end
  end

  always_comb begin
    ctl = '0;
    for (int k = 0; k < 16; k++) begin
      if (step_hot[k]) begin
        ctl = ctl | decode(4'(k));
      end
    end
  end

  // update flags
  logic [3:0] fresh;
  logic       start;
  logic       first_valid;
  logic       first_fresh;
  logic [1:0] first_chan;
  logic       first_flag;
  logic       first_reopen;
  logic       first_quiet;
  logic       first_resolve;
  logic       second_valid;
  logic [1:0] second_chan;
  logic       second_flag;
  logic       second_reopen;
  logic       second_quiet;
  logic       second_resolve;
  logic       restart;

  assign start = ctl.run == RUN_START && sample_valid[slot] && chan_enable[slot] && !hold && !kill[slot];
  assign restart = first_flag || first_reopen;

  // indexed by the run field of the control register
  logic [3:0] running;

  assign running = {second_valid, first_valid, start, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 4'hf;
    end else begin
      if (ctl.run == RUN_START && !chan_enable[slot]) begin
        fresh[slot] <= 1'b1;
      end else if (start) begin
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
      first_valid <= 1'b0;
      first_fresh <= 1'b0;
      first_chan <= '0;
      second_valid <= 1'b0;
      second_chan <= '0;
      second_flag <= 1'b0;
      second_reopen <= 1'b0;
      second_quiet <= 1'b0;
      second_resolve <= 1'b0;
    end else begin
      if (ctl.run == RUN_START) begin
        first_valid <= start;
        first_fresh <= fresh[slot];
        first_chan <= slot;
      end else if (kill[first_chan]) begin
        first_valid <= 1'b0;
      end
      if (ctl.handover) begin
        second_valid <= first_valid && !kill[first_chan];
        second_chan <= first_chan;
        second_flag <= first_flag;
        second_reopen <= first_reopen;
        second_quiet <= first_quiet;
        second_resolve <= first_resolve;
      end else if (kill[second_chan]) begin
        second_valid <= 1'b0;
      end
    end
  end

  // multipliers
  logic signed [15:0] mul1_a;
  logic signed [15:0] mul1_b;
  logic signed [31:0] product1;
  logic signed [15:0] mul2_a;
  logic signed [15:0] mul2_b;
  logic signed [31:0] product2;

  // first phase terms
  logic signed [31:0] term_b;
  logic signed [31:0] term_a;
  logic signed [31:0] term_s;
  logic signed [31:0] term_bb;
  logic signed [31:0] first_ba;
  logic signed [31:0] first_aa;
  logic signed [31:0] first_bs;
  logic signed [31:0] first_as;
  logic signed [31:0] first_ss;
  logic signed [31:0] first_noise;
  logic signed [31:0] total_work;
  logic signed [31:0] term_cb;
  logic signed [31:0] term_ca;
  logic signed [31:0] term_cs;
  logic signed [31:0] combined;
  logic signed [15:0] e16;
  logic [4:0]        exponent;
  logic [14:0]       mantissa;
  logic [4:0]        exponent2;
  logic [14:0]       gain;
  logic signed [15:0] offset;
  logic [2:0]        pole;
  logic [4:0]        step_exponent;
  logic [3:0]        noise_shift;
  logic [3:0]        process_shift;
  logic signed [32:0] noise_work;
  logic signed [15:0] cn_b;
  logic signed [15:0] cn_s;
  logic signed [15:0] cn_a;
  logic signed [32:0] scale_sum;

  // second phase terms
  logic signed [31:0] second_ba;
  logic signed [31:0] second_aa;
  logic signed [31:0] second_bs;
  logic signed [31:0] second_as;
  logic signed [31:0] second_ss;
  logic signed [31:0] second_noise;
  logic [13:0]       second_sample;
  logic [2:0]        second_pole;
  logic signed [31:0] process_noise;
  logic [15:0]       process_min;
  logic signed [15:0] gain_b;
  logic signed [15:0] gain_s;
  logic signed [15:0] gain_a;
  logic [4:0]        second_exponent;
  logic [12:0]       scaled_total;
  logic signed [31:0] spread;

  // tPs = Ps 2^-k - alpha Ps 2^-k of the coefficient fields
  logic signed [31:0] step_total;

  function automatic logic signed [31:0] step_total_of(input logic [4:0] exponent, input logic [2:0] shift);
    logic signed [31:0] value;
    logic signed [31:0] alpha;
    value = 32'sd1 <<< exponent;
    alpha = value - (value >>> shift);
    return (value >>> shift) - (alpha >>> shift);
  endfunction

  // every exponent and pole shift of the coefficient word, as a table of constants
  function automatic logic [255:0][31:0] step_table();
    logic [255:0][31:0] t;
    for (int i = 0; i < 256; i++) begin
      t[i] = step_total_of(5'(i >> 3), 3'(i));
    end
    return t;
  endfunction

  localparam logic [255:0][31:0] STEP_TABLE = step_table();

  assign step_total = $signed(STEP_TABLE[{step_exponent, pole}]);

  // innovation of the sample against the prediction
  logic signed [31:0] innovation;
  logic signed [31:0] normalizer_input;
  logic [4:0]        normalizer_exponent;
  logic [14:0]       normalizer_mantissa;
  logic [14:0]       seed;
  logic [14:0]       reciprocal;
  logic [14:0]       seed_product;
  logic signed [15:0] seed_correction;
  logic [35:0]       limit_wide;
  logic [32:0]       limit;
  logic              candidate;
  logic              armed;
  logic signed [31:0] square_scaled;

  logic              open_valid;
  logic [2:0]        open_age;
  logic              open_pending;
  logic [14:0]       open_rise;


  assign normalizer_input = at_least_one(ctl.restart_first ? combined : total_work);
  assign normalizer_exponent = leading_one(normalizer_input);
  assign normalizer_mantissa = mantissa_of(normalizer_input, normalizer_exponent);

  kpt_recip u_recip (
    .index (mantissa[13:9]),
    .seed  (seed)
  );

  // the first product holds m2 * seed in cycle 14 and the reciprocal in cycles 16 and 17
  assign reciprocal = product1[28:14];
  assign seed_product = product1[28:14];
  assign seed_correction = 16'(17'd32768 - {2'd0, seed_product});

  assign limit_wide = {33'(product1), 3'd0} >> (~exponent);
  assign limit = limit_wide[32:0];
  assign candidate = (e16 > 16'sd0) && ({1'b0, product2} > limit);
  assign armed = !open_valid || open_age >= 3'(GUARD);
  assign square_scaled = (product2 >= 32'sd33554432) ? 32'sh7fffffff : (product2 <<< 6);

  // calibration operand
  logic              release_frozen;
  logic              release_open;
  logic [3:0]        release_fraction;
  logic [15:0]       frozen_amplitude;
  logic signed [15:0] amplitude;

  assign amplitude = saturate16(48'(term_a >>> 7));

  // shared units of the second phase
  logic signed [31:0] delta;
  logic signed [31:0] reduction;
  logic signed [31:0] reduced;
  logic signed [31:0] decay_input;
  logic signed [31:0] decayed;
  logic signed [15:0] drift;

  assign delta = product1 >>> 5;

  // one adder for the three state corrections, steps 4 to 6
  logic signed [31:0] correct_input;
  logic signed [31:0] corrected;

  assign correct_input = ({32{ctl.correct_s}} & term_s)
                       | ({32{ctl.correct_b}} & term_b)
                       | ({32{ctl.correct_a}} & term_a);
  assign corrected = correct_input + delta;

  // The terms without the step are scaled by E and their gains by S2 = S + tPs,
  // so r is shifted by E2 - E for the gains. A gain needs no saturation,
  // because r stays below 16,384 and |cn * r| >> 14 below 32,760.
  logic [4:0]         gain_shift;
  logic [14:0]        gain_reciprocal;
  logic signed [15:0] gain1;
  logic signed [15:0] gain2;

  assign gain_shift = (exponent2 > second_exponent) ? exponent2 - second_exponent : 5'd0;
  assign gain_reciprocal = reciprocal >> gain_shift;
  assign gain1 = product1[29:14];
  assign gain2 = product2[29:14];
  assign drift = saturate16(48'(product1 >>> 9));

  // Step gain g = Ps 2^-k / S2 on a flag or reopen, r shifted by E2 + k + 2 - m.
  // r is at least 8,192, so any left shift by 2 or more saturates.
  logic               second_restart;
  logic signed [7:0]  step_gain_shift;
  logic signed [15:0] step_gain_next;
  logic signed [15:0] step_gain;
  logic signed [15:0] step_gain_alpha;

  assign second_restart = second_flag || second_reopen;
  assign step_gain_shift = 8'(exponent2) + 8'(second_pole) + 8'sd2 - 8'(step_exponent);

  always_comb begin
    if (!second_restart) begin
      step_gain_next = '0;
    end else if (step_gain_shift >= 8'sd0) begin
      step_gain_next = 16'(reciprocal >> step_gain_shift);
    end else if (step_gain_shift == -8'sd1) begin
      step_gain_next = 16'({reciprocal, 1'b0});
    end else begin
      step_gain_next = 16'sh7fff;
    end
  end

  logic step_gain_clk;

  kpt_clock_gate u_step_gain_gate (
    .clk         (clk),
    .enable      (ctl.step_gain_load),
    .test_enable (scan_en),
    .gclk        (step_gain_clk)
  );

  always_ff @(posedge step_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_gain <= '0;
    end else begin
      step_gain <= step_gain_next;
    end
  end

  // full gains on their way into the latches: Kb = Kb0, Ks = Ks0 + alpha g, Ka = Ka0 + g
  logic signed [15:0] gain_s_full;
  logic signed [15:0] gain_a_full;

  assign step_gain_alpha = step_gain - (step_gain >>> second_pole);
  assign gain_s_full = saturate16(48'(gain2) + 48'(step_gain_alpha));
  assign gain_a_full = saturate16(48'(gain1) + 48'(step_gain));

  // spread terms of the step: (2^k - 1) sn - cn_s and 2^k sn - cn_a
  logic signed [21:0] total_raised;
  logic signed [15:0] shaper_spread;
  logic signed [15:0] amplitude_spread;

  assign total_raised = $signed({9'd0, scaled_total}) <<< second_pole;
  assign shaper_spread = saturate16(48'(total_raised) - 48'($signed({1'b0, scaled_total})) - 48'(cn_s));
  assign amplitude_spread = saturate16(48'(total_raised) - 48'(cn_a));

  // one shifter for the reductions and the spread, Paa takes the difference of both products
  logic signed [32:0] reduce_input;

  always_comb begin
    if (ctl.reduce_difference) begin
      reduce_input = 33'(product1) - 33'(product2);
    end else if (ctl.reduce_second) begin
      reduce_input = 33'(product2);
    end else begin
      reduce_input = 33'(product1);
    end
  end

  assign reduction = scale_product(reduce_input, second_exponent);

  logic spread_clk;

  kpt_clock_gate u_spread_gate (
    .clk         (clk),
    .enable      (ctl.spread_load),
    .test_enable (scan_en),
    .gclk        (spread_clk)
  );

  always_ff @(posedge spread_clk or negedge rst_n) begin
    if (!rst_n) begin
      spread <= '0;
    end else begin
      spread <= reduction;
    end
  end

  // the flag's transform and the step's spread join the reductions of Pss, Pbs, Pas, Paa and Pba
  logic signed [31:0] spread_alpha;
  logic signed [31:0] reduce_base;
  logic signed [31:0] reduce_addend;

  assign spread_alpha = spread - (spread >>> second_pole);

  assign reduce_base = ({32{ctl.reduce_bb}} & term_bb)
                     | ({32{ctl.reduce_ss}} & second_ss)
                     | ({32{ctl.reduce_bs}} & second_bs)
                     | ({32{ctl.reduce_as && !second_flag}} & second_as)
                     | ({32{ctl.reduce_aa && !second_flag}} & second_aa)
                     | ({32{ctl.reduce_ba && !second_flag}} & second_ba);
  assign reduce_addend = ({32{ctl.reduce_bb}} & process_noise)
                       | ({32{ctl.reduce_ss}} & spread_alpha)
                       | ({32{ctl.reduce_bs && second_flag}} & second_as)
                       | ({32{ctl.reduce_as}} & spread);
  assign reduced = reduce_base - reduction + reduce_addend;

  always_comb begin
    if (ctl.decay_s) begin
      decay_input = term_s;
    end else if (ctl.decay_bs) begin
      decay_input = second_bs;
    end else if (ctl.decay_as) begin
      decay_input = second_as;
    end else begin
      decay_input = second_ss;
    end
  end

  assign decayed = decay_input - (decay_input >>> second_pole);

  // operand selection
  always_comb begin
    case (ctl.mul1_pair)
      M1_CNB_R: begin
        mul1_a = cn_b;
        mul1_b = $signed({1'b0, gain_reciprocal});
      end
      M1_CNA_R: begin
        mul1_a = cn_a;
        mul1_b = $signed({1'b0, gain_reciprocal});
      end
      M1_KS_E: begin
        mul1_a = gain_s_full;
        mul1_b = e16;
      end
      M1_KB_E: begin
        mul1_a = gain_b;
        mul1_b = e16;
      end
      M1_KA_E: begin
        mul1_a = gain_a;
        mul1_b = e16;
      end
      M1_KS_CNA: begin
        mul1_a = gain_s;
        mul1_b = cn_a;
      end
      M1_KA_CNA: begin
        mul1_a = gain_a;
        mul1_b = cn_a;
      end
      M1_KA_CNB: begin
        mul1_a = gain_a;
        mul1_b = cn_b;
      end
      M1_THRESHOLD_M: begin
        mul1_a = $signed({1'b0, mem_rdata[14:0]});
        mul1_b = $signed({1'b0, mantissa});
      end
      M1_M2_SEED: begin
        mul1_a = $signed({1'b0, mantissa});
        mul1_b = $signed({1'b0, seed});
      end
      default: begin
        mul1_a = $signed({1'b0, seed});
        mul1_b = seed_correction;
      end
    endcase
  end

  always_comb begin
    case (ctl.mul2_pair)
      M2_CNS_R: begin
        mul2_a = cn_s;
        mul2_b = $signed({1'b0, gain_reciprocal});
      end
      M2_KB_CNB: begin
        mul2_a = gain1;
        mul2_b = cn_b;
      end
      M2_KS_CNS: begin
        mul2_a = gain_s;
        mul2_b = cn_s;
      end
      M2_KS_CNB: begin
        mul2_a = gain_s;
        mul2_b = cn_b;
      end
      M2_G_QS: begin
        mul2_a = step_gain;
        mul2_b = shaper_spread;
      end
      M2_G_QA: begin
        mul2_a = step_gain;
        mul2_b = amplitude_spread;
      end
      M2_D_D: begin
        mul2_a = drift;
        mul2_b = drift;
      end
      M2_E_E: begin
        mul2_a = e16;
        mul2_b = e16;
      end
      default: begin
        mul2_a = release_frozen ? $signed(frozen_amplitude) : amplitude;
        mul2_b = $signed({1'b0, gain});
      end
    endcase
  end

  // no issue for an update that is not running
  logic mul1_issue;
  logic mul2_issue;

  assign mul1_issue = !hold && ctl.mul1_issue && running[ctl.mul1_run];
  assign mul2_issue = !hold && ctl.mul2_issue && running[ctl.mul2_run];

  kpt_mul u_mul1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .issue   (mul1_issue),
    .a       (mul1_a),
    .b       (mul1_b),
    .product (product1)
  );

  kpt_mul u_mul2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .issue   (mul2_issue),
    .a       (mul2_a),
    .b       (mul2_b),
    .product (product2)
  );

  // first phase: words 4 to 2 as read
  // R is kept in a latch, opened in the cycle before its data so that it is transparent in the
  // first half of cycle 3 and shuts while the read data register still holds. Nothing reads it
  // before the handover. The gate's test enable is scan_en, so in shift the latch is transparent
  // while clk is high, and in capture it follows the functional enable.
  logic first_noise_clk;

  kpt_clock_gate u_first_noise_gate (
    .clk         (clk),
    .enable      (ctl.open_noise),
    .test_enable (scan_en),
    .gclk        (first_noise_clk)
  );

  always_latch begin
    if (first_noise_clk) begin
      first_noise <= mem_rdata[63:32];
    end
  end

  logic first_ss_clk;

  kpt_clock_gate u_first_ss_gate (
    .clk         (clk),
    .enable      (ctl.word4),
    .test_enable (scan_en),
    .gclk        (first_ss_clk)
  );

  always_ff @(posedge first_ss_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_ss <= '0;
    end else begin
      first_ss <= mem_rdata[31:0];
    end
  end

  logic first_bs_clk;

  kpt_clock_gate u_first_bs_gate (
    .clk         (clk),
    .enable      (ctl.word3),
    .test_enable (scan_en),
    .gclk        (first_bs_clk)
  );

  always_ff @(posedge first_bs_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_bs <= '0;
    end else begin
      first_bs <= mem_rdata[31:0];
    end
  end

  logic first_as_clk;

  kpt_clock_gate u_first_as_gate (
    .clk         (clk),
    .enable      (ctl.word3),
    .test_enable (scan_en),
    .gclk        (first_as_clk)
  );

  always_ff @(posedge first_as_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_as <= '0;
    end else begin
      first_as <= mem_rdata[63:32];
    end
  end

  logic first_ba_clk;

  kpt_clock_gate u_first_ba_gate (
    .clk         (clk),
    .enable      (ctl.word2),
    .test_enable (scan_en),
    .gclk        (first_ba_clk)
  );

  always_ff @(posedge first_ba_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_ba <= '0;
    end else begin
      first_ba <= mem_rdata[31:0];
    end
  end

  logic first_aa_clk;

  kpt_clock_gate u_first_aa_gate (
    .clk         (clk),
    .enable      (ctl.word2),
    .test_enable (scan_en),
    .gclk        (first_aa_clk)
  );

  always_ff @(posedge first_aa_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_aa <= '0;
    end else begin
      first_aa <= mem_rdata[63:32];
    end
  end

  // total over words 4 to 1 as one sum, the subtraction of word 3 as complement and carry,
  // and in step 7 the innovation (y << 8) + s - b - a on the same adder
  logic [31:0] total_base;
  logic [31:0] total_low;
  logic [31:0] total_high;
  logic [31:0] total_sample;
  logic        total_negate;
  logic [31:0] total_sum;

  assign total_base = ({32{ctl.word3 | ctl.word2 | ctl.word1}} & total_work)
                    | ({32{ctl.word0}} & term_s);
  assign total_low = ({32{ctl.word4}} & mem_rdata[31:0])
                   | ({32{ctl.word3}} & ~{mem_rdata[30:0], 1'b0})
                   | ({32{ctl.word2}} & {mem_rdata[30:0], 1'b0})
                   | ({32{ctl.word0}} & ~mem_rdata[31:0]);
  assign total_high = ({32{ctl.word3}} & ~{mem_rdata[62:32], 1'b0})
                    | ({32{ctl.word0}} & ~mem_rdata[63:32])
                    | ({32{!(ctl.word3 || ctl.word0)}} & mem_rdata[63:32]);
  assign total_sample = {10'd0, {14{ctl.word0}} & sample_value[first_chan], 8'd0};
  assign total_negate = ctl.word3 | ctl.word0;
  logic [31:0] total_carry;

  assign total_carry = (total_base & total_low) | (total_base & total_high) | (total_low & total_high);
  assign total_sum = (total_base ^ total_low ^ total_high) + {total_carry[30:0], total_negate}
                   + {31'd0, total_negate} + total_sample;
  assign innovation = $signed(total_sum);

  logic total_clk;

  kpt_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (ctl.word4 | ctl.word3 | ctl.word2 | ctl.word1),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_work <= '0;
    end else begin
      total_work <= total_sum;
    end
  end

  // one adder for the c terms in steps 7 to 9, S + tPs in step 11 and the restart of Pbb in step 12
  logic signed [31:0] combine_first;
  logic signed [31:0] combine_second;
  logic signed [31:0] combine_third;
  logic               combine_carry;

  assign combine_first = ({32{ctl.word0 || ctl.coefficients}} & first_ba)
                       | ({32{ctl.terms_cs}} & first_bs)
                       | ({32{ctl.restart_first}} & total_work)
                       | ({32{ctl.restart_second}} & term_bb);
  assign combine_second = ({32{ctl.word0}} & term_bb)
                        | ({32{ctl.coefficients || ctl.restart_second}} & first_aa)
                        | ({32{ctl.terms_cs}} & first_as)
                        | ({32{ctl.restart_first}} & step_total);
  assign combine_third = ({32{ctl.word0}} & ~first_bs)
                       | ({32{ctl.coefficients}} & ~first_as)
                       | ({32{ctl.terms_cs}} & ~first_ss)
                       | ({32{ctl.restart_second}} & (first_ba <<< 1));
  assign combine_carry = ctl.word0 || ctl.coefficients || ctl.terms_cs;
  assign combined = combine_first + combine_second + combine_third + 32'(combine_carry);

  logic innovation_clk;

  kpt_clock_gate u_innovation_gate (
    .clk         (clk),
    .enable      (ctl.word0),
    .test_enable (scan_en),
    .gclk        (innovation_clk)
  );

  always_ff @(posedge innovation_clk or negedge rst_n) begin
    if (!rst_n) begin
      e16 <= '0;
      exponent <= '0;
      term_cb <= '0;
    end else begin
      e16 <= saturate16(48'(innovation >>> 7));
      exponent <= normalizer_exponent;
      term_cb <= combined;
    end
  end

  logic coefficients_clk;

  kpt_clock_gate u_coefficients_gate (
    .clk         (clk),
    .enable      (ctl.coefficients),
    .test_enable (scan_en),
    .gclk        (coefficients_clk)
  );

  always_ff @(posedge coefficients_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_ca <= '0;
      gain <= '0;
      offset <= '0;
      pole <= '0;
      step_exponent <= '0;
      noise_shift <= '0;
      process_shift <= '0;
    end else begin
      term_ca <= combined;
      gain <= mem_rdata[30:16];
      offset <= mem_rdata[47:32];
      pole <= mem_rdata[50:48];
      step_exponent <= mem_rdata[55:51];
      noise_shift <= mem_rdata[59:56];
      process_shift <= mem_rdata[63:60];
    end
  end

  logic term_cs_clk;

  kpt_clock_gate u_term_cs_gate (
    .clk         (clk),
    .enable      (ctl.terms_cs),
    .test_enable (scan_en),
    .gclk        (term_cs_clk)
  );

  always_ff @(posedge term_cs_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_cs <= '0;
    end else begin
      term_cs <= combined;
    end
  end

  logic detect_clk;

  kpt_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (ctl.detect),
    .test_enable (scan_en),
    .gclk        (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_flag <= '0;
      first_reopen <= '0;
      first_quiet <= '0;
      first_resolve <= '0;
    end else begin
      first_flag <= first_valid && candidate && armed;
      first_reopen <= first_valid && !(candidate && armed) && open_valid && open_age == 3'd1;
      first_quiet <= !(candidate && armed) && !open_valid;
      first_resolve <= open_valid && open_pending;
    end
  end

  // the mantissa of S in step 7, replaced by that of S + tPs in step 11 on a restart
  logic mantissa_clk;

  kpt_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (ctl.word0 | (ctl.restart_first & restart)),
    .test_enable (scan_en),
    .gclk        (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
    end else begin
      mantissa <= normalizer_mantissa;
    end
  end

  logic normalizer_clk;

  kpt_clock_gate u_normalizer_gate (
    .clk         (clk),
    .enable      (ctl.restart_first),
    .test_enable (scan_en),
    .gclk        (normalizer_clk)
  );

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent2 <= '0;
      scaled_total <= '0;
    end else begin
      exponent2 <= restart ? normalizer_exponent : exponent;
      scaled_total <= mantissa[14:2];
    end
  end

  // one adder for the cn terms in steps 12 to 14, b + a in step 15 and the noise work in steps 7 and 10
  logic signed [32:0] scale_base;
  logic signed [32:0] scale_addend;
  logic               scale_carry;
  logic signed [15:0] scaled;

  assign scale_base = ({33{(ctl.scale_cb && first_flag) || (ctl.scale_ca && !first_flag)}} & 33'(term_ca))
                    | ({33{ctl.scale_cs}} & 33'(term_cs))
                    | ({33{ctl.handover}} & 33'(term_b))
                    | ({33{ctl.detect}} & 33'(square_scaled))
                    | ({33{ctl.process_work}} & 33'(product2));
  assign scale_addend = ({33{ctl.scale_cb}} & 33'(term_cb))
                      | ({33{ctl.handover}} & 33'(term_a))
                      | ({33{ctl.detect}} & ~33'(total_work))
                      | ({33{ctl.process_work}} & ~33'(process_noise));
  assign scale_carry = ctl.detect | ctl.process_work;
  assign scale_sum = scale_base + scale_addend + 33'(scale_carry);
  assign scaled = scale_term(scale_sum[31:0], exponent);

  logic cn_b_clk;

  kpt_clock_gate u_cn_b_gate (
    .clk         (clk),
    .enable      (ctl.scale_cb),
    .test_enable (scan_en),
    .gclk        (cn_b_clk)
  );

  always_ff @(posedge cn_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      cn_b <= '0;
    end else begin
      cn_b <= scaled;
    end
  end

  logic cn_s_clk;

  kpt_clock_gate u_cn_s_gate (
    .clk         (clk),
    .enable      (ctl.scale_cs),
    .test_enable (scan_en),
    .gclk        (cn_s_clk)
  );

  always_ff @(posedge cn_s_clk or negedge rst_n) begin
    if (!rst_n) begin
      cn_s <= '0;
    end else begin
      cn_s <= scaled;
    end
  end

  logic cn_a_clk;

  kpt_clock_gate u_cn_a_gate (
    .clk         (clk),
    .enable      (ctl.scale_ca),
    .test_enable (scan_en),
    .gclk        (cn_a_clk)
  );

  always_ff @(posedge cn_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      cn_a <= '0;
    end else begin
      cn_a <= scaled;
    end
  end

  // noise work: the R term in the first phase, the Q term in the second
  logic noise_work_clk;

  kpt_clock_gate u_noise_work_gate (
    .clk         (clk),
    .enable      (ctl.detect | ctl.process_work),
    .test_enable (scan_en),
    .gclk        (noise_work_clk)
  );

  always_ff @(posedge noise_work_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_work <= '0;
    end else begin
      noise_work <= scale_sum;
    end
  end

  // words 0 and 1, shared by both phases
  logic term_b_clk;

  kpt_clock_gate u_term_b_gate (
    .clk         (clk),
    .enable      (ctl.word0 | (ctl.handover & first_flag) | ctl.correct_b),
    .test_enable (scan_en),
    .gclk        (term_b_clk)
  );

  always_ff @(posedge term_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_b <= '0;
    end else begin
      if (ctl.word0) begin
        term_b <= mem_rdata[31:0];
      end else if (ctl.correct_b) begin
        term_b <= corrected;
      end else begin
        term_b <= scale_sum[31:0];
      end
    end
  end

  logic term_a_clk;

  kpt_clock_gate u_term_a_gate (
    .clk         (clk),
    .enable      (ctl.word0 | (ctl.handover & first_flag) | ctl.correct_a),
    .test_enable (scan_en),
    .gclk        (term_a_clk)
  );

  always_ff @(posedge term_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_a <= '0;
    end else begin
      if (ctl.word0) begin
        term_a <= mem_rdata[63:32];
      end else if (ctl.correct_a) begin
        term_a <= corrected;
      end else begin
        term_a <= '0;
      end
    end
  end

  logic term_s_clk;

  kpt_clock_gate u_term_s_gate (
    .clk         (clk),
    .enable      (ctl.word1 | ctl.correct_s | ctl.decay_s),
    .test_enable (scan_en),
    .gclk        (term_s_clk)
  );

  always_ff @(posedge term_s_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_s <= '0;
    end else begin
      if (ctl.word1) begin
        term_s <= mem_rdata[31:0];
      end else if (ctl.correct_s) begin
        term_s <= corrected;
      end else begin
        term_s <= decayed;
      end
    end
  end

  logic term_bb_clk;

  kpt_clock_gate u_term_bb_gate (
    .clk         (clk),
    .enable      (ctl.word1 | (ctl.restart_second & first_flag) | ctl.reduce_bb),
    .test_enable (scan_en),
    .gclk        (term_bb_clk)
  );

  always_ff @(posedge term_bb_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_bb <= '0;
    end else begin
      if (ctl.word1) begin
        term_bb <= mem_rdata[63:32];
      end else if (ctl.reduce_bb) begin
        term_bb <= reduced;
      end else begin
        term_bb <= combined;
      end
    end
  end

  // second phase: the handover, then gains, covariance and noise terms
  logic handover_clk;

  kpt_clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (ctl.handover),
    .test_enable (scan_en),
    .gclk        (handover_clk)
  );

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_sample <= '0;
      second_pole <= '0;
      second_exponent <= '0;
    end else begin
      second_sample <= sample_value[first_chan];
      second_pole <= pole;
      second_exponent <= exponent;
    end
  end

  // one clamp for the R and Q terms, steps 0 and 8
  logic signed [31:0] noise_term;
  logic [3:0]        noise_step;
  logic [15:0]       noise_floor;
  logic signed [31:0] noise_next;

  assign noise_term = ctl.noise_update ? second_noise : process_noise;
  assign noise_step = ctl.noise_update ? noise_shift : process_shift;
  assign noise_floor = ctl.noise_update ? mem_rdata[15:0] : process_min;
  assign noise_next = clamp_term(35'(noise_term) + 35'(noise_work >>> noise_step), noise_floor);

  logic second_noise_clk;

  kpt_clock_gate u_second_noise_gate (
    .clk         (clk),
    .enable      (ctl.handover | (ctl.noise_update & second_quiet)),
    .test_enable (scan_en),
    .gclk        (second_noise_clk)
  );

  always_ff @(posedge second_noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_noise <= '0;
    end else begin
      if (ctl.handover) begin
        second_noise <= first_noise;
      end else begin
        second_noise <= noise_next;
      end
    end
  end

  logic second_ba_clk;

  kpt_clock_gate u_second_ba_gate (
    .clk         (clk),
    .enable      (ctl.handover | ctl.reduce_ba),
    .test_enable (scan_en),
    .gclk        (second_ba_clk)
  );

  always_ff @(posedge second_ba_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_ba <= '0;
    end else begin
      if (ctl.handover) begin
        second_ba <= first_ba;
      end else begin
        second_ba <= reduced;
      end
    end
  end

  logic second_aa_clk;

  kpt_clock_gate u_second_aa_gate (
    .clk         (clk),
    .enable      (ctl.handover | ctl.reduce_aa),
    .test_enable (scan_en),
    .gclk        (second_aa_clk)
  );

  always_ff @(posedge second_aa_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_aa <= '0;
    end else begin
      if (ctl.handover) begin
        second_aa <= first_aa;
      end else begin
        second_aa <= reduced;
      end
    end
  end

  logic second_bs_clk;

  kpt_clock_gate u_second_bs_gate (
    .clk         (clk),
    .enable      (ctl.handover | ctl.reduce_bs | ctl.decay_bs),
    .test_enable (scan_en),
    .gclk        (second_bs_clk)
  );

  always_ff @(posedge second_bs_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_bs <= '0;
    end else begin
      if (ctl.handover) begin
        second_bs <= first_bs;
      end else if (ctl.reduce_bs) begin
        second_bs <= reduced;
      end else begin
        second_bs <= decayed;
      end
    end
  end

  logic second_as_clk;

  kpt_clock_gate u_second_as_gate (
    .clk         (clk),
    .enable      (ctl.handover | ctl.reduce_as | ctl.decay_as),
    .test_enable (scan_en),
    .gclk        (second_as_clk)
  );

  always_ff @(posedge second_as_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_as <= '0;
    end else begin
      if (ctl.handover) begin
        second_as <= first_as;
      end else if (ctl.reduce_as) begin
        second_as <= reduced;
      end else begin
        second_as <= decayed;
      end
    end
  end

  logic second_ss_clk;

  kpt_clock_gate u_second_ss_gate (
    .clk         (clk),
    .enable      (ctl.handover | ctl.reduce_ss | ctl.decay_ss),
    .test_enable (scan_en),
    .gclk        (second_ss_clk)
  );

  always_ff @(posedge second_ss_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_ss <= '0;
    end else begin
      if (ctl.handover) begin
        second_ss <= first_ss;
      end else if (ctl.reduce_ss) begin
        second_ss <= reduced;
      end else begin
        second_ss <= decayed;
      end
    end
  end

  logic process_min_clk;

  kpt_clock_gate u_process_min_gate (
    .clk         (clk),
    .enable      (ctl.noise_update),
    .test_enable (scan_en),
    .gclk        (process_min_clk)
  );

  always_ff @(posedge process_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      process_min <= '0;
    end else begin
      process_min <= mem_rdata[47:32];
    end
  end

  logic process_clk;

  kpt_clock_gate u_process_gate (
    .clk         (clk),
    .enable      (ctl.process_load | (ctl.process_update & second_quiet)),
    .test_enable (scan_en),
    .gclk        (process_clk)
  );

  always_ff @(posedge process_clk or negedge rst_n) begin
    if (!rst_n) begin
      process_noise <= '0;
    end else begin
      if (ctl.process_load) begin
        process_noise <= mem_rdata[31:0];
      end else begin
        process_noise <= noise_next;
      end
    end
  end

  // gain latches, transparent in the cycle in which the product registers hold Kb and Ks (cycle 18)
  // and Ka (cycle 19), and read only from the next cycle
  logic gains_clk;

  kpt_clock_gate u_gains_gate (
    .clk         (clk),
    .enable      (ctl.open_gains),
    .test_enable (scan_en),
    .gclk        (gains_clk)
  );

  always_latch begin
    if (gains_clk) begin
      gain_b <= gain1;
      gain_s <= gain_s_full;
    end
  end

  logic gain_a_clk;

  kpt_clock_gate u_gain_a_gate (
    .clk         (clk),
    .enable      (ctl.open_gain_a),
    .test_enable (scan_en),
    .gclk        (gain_a_clk)
  );

  always_latch begin
    if (gain_a_clk) begin
      gain_a <= gain_a_full;
    end
  end

  // rise and its fraction: d2 / (d1 + d2) to 8 bits in eight restoring steps,
  // then the arrival of the exponential step from a table
  localparam logic [14:0][7:0] BOUNDS_POLE1 = {
    8'd236, 8'd217, 8'd201, 8'd186, 8'd173, 8'd161, 8'd150, 8'd141,
    8'd132, 8'd123, 8'd116, 8'd109, 8'd102, 8'd96, 8'd91
  };
  localparam logic [14:0][7:0] BOUNDS_POLE2 = {
    8'd239, 8'd224, 8'd210, 8'd198, 8'd187, 8'd176, 8'd167, 8'd159,
    8'd151, 8'd144, 8'd137, 8'd131, 8'd125, 8'd120, 8'd115
  };

  logic signed [14:0] rise;
  logic signed [14:0] rise_next;
  logic signed [16:0] divide_denominator;
  logic signed [17:0] divide_remainder;
  logic signed [17:0] divide_doubled;
  logic [7:0]         divide_quotient;
  logic [3:0]         arrival;
  logic [3:0]         fraction;

  assign rise_next = $signed({1'b0, second_sample}) - $signed({1'b0, mem_rdata[45:32]});
  assign divide_doubled = divide_remainder <<< 1;

  logic [14:0][7:0] bounds;

  assign bounds = (second_pole >= 3'd2) ? BOUNDS_POLE2 : BOUNDS_POLE1;

  always_comb begin
    arrival = '0;
    for (int j = 0; j < 15; j++) begin
      if (divide_quotient >= bounds[j]) begin
        arrival = arrival + 4'd1;
      end
    end
  end

  always_comb begin
    if (rise <= 15'sd0) begin
      fraction = 4'd0;
    end else if (divide_denominator <= 17'sd0 || 17'(rise) >= divide_denominator) begin
      fraction = 4'd15;
    end else begin
      fraction = arrival;
    end
  end

  logic rise_clk;
  logic divide_clk;

  kpt_clock_gate u_rise_gate (
    .clk         (clk),
    .enable      (ctl.process_load),
    .test_enable (scan_en),
    .gclk        (rise_clk)
  );

  kpt_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (ctl.process_load | ctl.divide),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  always_ff @(posedge rise_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise <= '0;
      divide_denominator <= '0;
    end else begin
      rise <= rise_next;
      divide_denominator <= 17'($signed(open_rise)) + 17'(rise_next);
    end
  end

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_remainder <= '0;
      divide_quotient <= '0;
    end else if (ctl.process_load) begin
      divide_remainder <= 18'(rise_next);
      divide_quotient <= '0;
    end else if (divide_doubled >= 18'(divide_denominator)) begin
      divide_remainder <= divide_doubled - 18'(divide_denominator);
      divide_quotient <= {divide_quotient[6:0], 1'b1};
    end else begin
      divide_remainder <= divide_doubled;
      divide_quotient <= {divide_quotient[6:0], 1'b0};
    end
  end

  // detector
  logic [3:0] detector_busy;
  logic [1:0] query_channel;

  assign query_channel = ctl.process_load ? second_chan : first_chan;

  kpt_detector #(
    .RELEASE (RELEASE)
  ) u_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .chan_flush       (chan_flush),
    .release_strobe   (ctl.release_point && !hold),
    .release_channel  (first_chan),
    .release_frozen   (release_frozen),
    .release_open     (release_open),
    .release_fraction (release_fraction),
    .frozen_amplitude (frozen_amplitude),
    .query_channel    (query_channel),
    .open_valid       (open_valid),
    .open_age         (open_age),
    .open_pending     (open_pending),
    .open_rise        (open_rise),
    .freeze_strobe    (ctl.restart_first && first_valid && first_flag && !kill[first_chan]),
    .freeze_channel   (first_chan),
    .freeze_amplitude (amplitude),
    .resolve_strobe   (ctl.resolve && second_valid && second_resolve && !kill[second_chan]),
    .resolve_channel  (second_chan),
    .resolve_frozen   (second_flag),
    .resolve_fraction (fraction),
    .rise_strobe      (ctl.fraction && second_valid && second_flag && !kill[second_chan]),
    .rise_value       (rise),
    .busy             (detector_busy)
  );

  // released record, calibrated on the second multiplier
  logic              release_valid;
  logic              release_pileup;
  logic [3:0]        release_record_fraction;
  logic [1:0]        release_chan;
  logic signed [17:0] energy_raw;

  assign energy_raw = 18'(product2 >>> 14) + 18'(offset);

  logic release_clk;
  logic record_clk;
  logic record_load;

  assign record_load = ctl.restart_first && release_valid && !hold && !kill[release_chan];

  kpt_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (ctl.release_point),
    .test_enable (scan_en),
    .gclk        (release_clk)
  );

  kpt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pileup <= 1'b0;
      release_record_fraction <= '0;
      release_chan <= '0;
    end else begin
      release_pileup <= release_frozen;
      release_record_fraction <= release_fraction;
      release_chan <= first_chan;
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else begin
      rec_data[LANE_CHANNEL_MSB:LANE_CHANNEL_LSB] <= release_chan;
      rec_data[LANE_PILEUP_BIT] <= release_pileup;
      rec_data[LANE_OVERFLOW_BIT] <= energy_raw < 18'sd0 || energy_raw > 18'sd65535;
      if (energy_raw < 18'sd0) begin
        rec_data[LANE_ENERGY_MSB:LANE_ENERGY_LSB] <= 16'd0;
      end else if (energy_raw > 18'sd65535) begin
        rec_data[LANE_ENERGY_MSB:LANE_ENERGY_LSB] <= 16'hffff;
      end else begin
        rec_data[LANE_ENERGY_MSB:LANE_ENERGY_LSB] <= energy_raw[15:0];
      end
      rec_data[3:0] <= release_record_fraction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      rec_valid <= 1'b0;
      rec_end <= 1'b0;
    end else begin
      rec_end <= phase == 6'd8;
      rec_valid <= record_load;
      if (ctl.release_point) begin
        release_valid <= !hold && (release_frozen || release_open) && !kill[first_chan];
      end else if (record_load || kill[release_chan]) begin
        release_valid <= 1'b0;
      end
    end
  end

  // state memory port: program accesses and the host's in the configuration cycles
  logic        host_pending;
  logic        host_go;
  logic        host_issue;
  logic [1:0]  host_read_pipe;
  logic        program_run;
  logic        program_first;
  logic        program_read;
  logic        program_write;
  logic [3:0]  read_word;
  logic        next_host;

  assign program_run = running[ctl.run];

  assign program_first = (ctl.run == RUN_START) ? fresh[slot] : first_fresh;
  assign program_read = !hold && ctl.read && program_run;
  assign program_write = !hold && ctl.write && program_run;
  assign host_issue = !hold && ctl.host && host_go;
  assign read_word = ctl.word + ((ctl.shift && program_first && (ctl.run == RUN_START || first_valid)) ? 4'd6 : 4'd0);
  assign next_host = (cycle == 4'd11) || (cycle == 4'd14);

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
      mem_addr = {slot, read_word};
    end else if (program_write) begin
      mem_req = 1'b1;
      mem_write = 1'b1;
      mem_addr = {second_chan, ctl.word};
      case (ctl.word)
        4'd1: mem_wdata = {term_bb, term_s};
        4'd0: mem_wdata = {term_a, term_b};
        4'd4: mem_wdata = {second_noise, second_ss};
        4'd5: mem_wdata = {18'd0, second_sample, process_noise};
        4'd2: mem_wdata = {second_aa, second_ba};
        default: mem_wdata = {second_as, second_bs};
      endcase
    end
  end

  // the request of the cycle before a configuration cycle is served in it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_go <= 1'b0;
      host_read_pipe <= '0;
      host_ack <= 1'b0;
    end else begin
      if (host_req) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_go <= next_host && (host_req || (host_pending && !host_issue));
      host_read_pipe <= {host_read_pipe[0], host_issue && !host_write};
      host_ack <= (host_issue && host_write) || host_read_pipe[1];
    end
  end

  // read data stays on mem_rdata for the acknowledge cycle only
  assign host_rdata = mem_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chan_busy[k] = detector_busy[k]
                   || (first_valid && first_chan == 2'(k))
                   || (second_valid && second_chan == 2'(k))
                   || (release_valid && release_chan == 2'(k));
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

  // nothing moves while the lane is held
  assert property (@(posedge clk) disable iff (!rst_n) hold |-> !mem_req && !start && !host_issue && !record_load);

  // a first update reads word 6 where the release takes the amplitude from word 0
  assert property (@(posedge clk) disable iff (!rst_n) start && fresh[slot] |-> !detector_busy[slot]);

  // the reciprocal stays in [0.5, 1) wherever a gain uses it, a held update has none
  assert property (@(posedge clk) disable iff (!rst_n)
    second_valid && !hold && (ctl.noise_update || ctl.process_load) |-> reciprocal >= 15'd8192 && reciprocal <= 15'd16380);

  // program check
  // The slot table is typed in here from the plan of the program and not taken
  // from the decoder, so that a fault of the decoder is not copied into its check.
  localparam logic [15:0] TABLE_READ = 16'b0110_0000_0011_1111;
  localparam logic [15:0] TABLE_WRITE = 16'b0000_1111_1100_0000;
  localparam logic [15:0] TABLE_HOST = 16'b1001_0000_0000_0000;
  localparam logic [15:0] TABLE_ALWAYS = 16'b0000_0000_0011_0000;
  localparam logic [15:0] TABLE_SHIFTED = 16'b0100_0000_0001_1111;
  localparam logic [15:0][3:0] TABLE_WORD = {
    4'd0, 4'd5, 4'd13, 4'd0, 4'd3, 4'd2, 4'd5, 4'd4,
    4'd0, 4'd1, 4'd12, 4'd0, 4'd1, 4'd2, 4'd3, 4'd4
  };
  localparam logic [15:0] TABLE_MUL1_SECOND = 16'b0000_0000_1111_1111;
  localparam logic [15:0] TABLE_MUL1_FIRST = 16'b0101_0001_0000_0000;
  localparam logic [15:0] TABLE_MUL2_SECOND = 16'b0000_0000_0111_1111;
  localparam logic [15:0] TABLE_MUL2_FIRST = 16'b0000_0001_0000_0000;
  localparam logic [15:0] TABLE_MUL2_ALWAYS = 16'b0000_0010_0000_0000;

  logic              table_first_run;
  logic              table_first_word;
  logic              table_read;
  logic              table_write;
  logic [5:0]        table_address;
  logic              table_mul1;
  logic              table_mul2;
  logic signed [15:0] table_mul1_a;
  logic signed [15:0] table_mul1_b;
  logic signed [15:0] table_mul2_a;
  logic signed [15:0] table_mul2_b;
  logic [5:0]        last_phase;
  logic              in_order;
  logic              port_ok;
  logic              mul1_ok;
  logic              mul2_ok;
  logic              load_ok;

  // a phase restart by time_sync leaves one cycle decoded for the old phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_phase <= 6'd63;
    end else begin
      last_phase <= phase;
    end
  end

  assign in_order = phase == last_phase + 6'd1;

  // A request reaches the state memory within 13 cycles of the request or of
  // the last phase restart, whichever is later, holds aside. A restart can put
  // the next host cycle up to 12 cycles further away than the old phase would.
  logic [4:0] host_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (host_issue || hold || !in_order) begin
      host_wait <= '0;
    end else if (host_req || host_pending) begin
      host_wait <= host_wait + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) host_issue |-> host_wait <= 5'd13);

  always_comb begin
    if (cycle == 4'd0) begin
      table_first_run = sample_valid[slot] && chan_enable[slot] && !kill[slot];
      table_first_word = fresh[slot];
    end else begin
      table_first_run = first_valid;
      table_first_word = first_fresh;
    end
    table_read = !hold && TABLE_READ[cycle] && (TABLE_ALWAYS[cycle] || table_first_run);
    table_write = !hold && TABLE_WRITE[cycle] && second_valid;
    table_address = table_write ? {second_chan, TABLE_WORD[cycle]} : {slot, TABLE_WORD[cycle]};
    if (table_read && table_first_run && table_first_word && TABLE_SHIFTED[cycle]) begin
      table_address = table_address + 6'd6;
    end

    if (TABLE_HOST[cycle]) begin
      port_ok = !mem_req || (!hold && mem_addr == host_addr && mem_write == host_write);
    end else if (table_read || table_write) begin
      port_ok = mem_req && mem_write == table_write && mem_addr == table_address;
    end else begin
      port_ok = !mem_req;
    end

    table_mul1 = !hold && ((TABLE_MUL1_SECOND[cycle] && second_valid) || (TABLE_MUL1_FIRST[cycle] && first_valid));
    table_mul2 = !hold && ((TABLE_MUL2_SECOND[cycle] && second_valid) || (TABLE_MUL2_FIRST[cycle] && first_valid)
                           || TABLE_MUL2_ALWAYS[cycle]);
    table_mul1_a = '0;
    table_mul1_b = '0;
    table_mul2_a = '0;
    table_mul2_b = '0;
    case (cycle)
      4'd0: begin
        table_mul1_a = cn_b;
        table_mul1_b = $signed({1'b0, product1[28:14] >> gain_shift});
        table_mul2_a = cn_s;
        table_mul2_b = $signed({1'b0, product1[28:14] >> gain_shift});
      end
      4'd1: begin
        table_mul1_a = cn_a;
        table_mul1_b = $signed({1'b0, product1[28:14] >> gain_shift});
        table_mul2_a = step_gain;
        table_mul2_b = shaper_spread;
      end
      4'd2: begin
        table_mul1_a = saturate16(48'(product2 >>> 14) + 48'(step_gain_alpha));
        table_mul1_b = e16;
        table_mul2_a = 16'(product1 >>> 14);
        table_mul2_b = cn_b;
      end
      4'd3: begin
        table_mul1_a = gain_b;
        table_mul1_b = e16;
        table_mul2_a = gain_s;
        table_mul2_b = cn_s;
      end
      4'd4: begin
        table_mul1_a = gain_a;
        table_mul1_b = e16;
        table_mul2_a = gain_s;
        table_mul2_b = cn_b;
      end
      4'd5: begin
        table_mul1_a = gain_s;
        table_mul1_b = cn_a;
        table_mul2_a = saturate16(48'(product1 >>> 9));
        table_mul2_b = saturate16(48'(product1 >>> 9));
      end
      4'd6: begin
        table_mul1_a = gain_a;
        table_mul1_b = cn_a;
        table_mul2_a = step_gain;
        table_mul2_b = amplitude_spread;
      end
      4'd7: begin
        table_mul1_a = gain_a;
        table_mul1_b = cn_b;
      end
      4'd8: begin
        table_mul1_a = $signed({1'b0, mem_rdata[14:0]});
        table_mul1_b = $signed({1'b0, mantissa});
        table_mul2_a = e16;
        table_mul2_b = e16;
      end
      4'd9: begin
        table_mul2_a = release_frozen ? $signed(frozen_amplitude) : saturate16(48'(term_a >>> 7));
        table_mul2_b = $signed({1'b0, gain});
      end
      4'd12: begin
        table_mul1_a = $signed({1'b0, mantissa});
        table_mul1_b = $signed({1'b0, seed});
      end
      4'd14: begin
        table_mul1_a = $signed({1'b0, seed});
        table_mul1_b = 16'(17'd32768 - {2'd0, product1[28:14]});
      end
      default: begin
      end
    endcase
    // operands may be unknown in four states where unwritten words are read, the table's copy is then unknown alike
    mul1_ok = mul1_issue == table_mul1 && (!table_mul1 || (mul1_a === table_mul1_a && mul1_b === table_mul1_b));
    mul2_ok = mul2_issue == table_mul2 && (!table_mul2 || (mul2_a === table_mul2_a && mul2_b === table_mul2_b));

    // read data is loaded three cycles after its request
    load_ok = ctl.word4 == (cycle == 4'd3)
           && ctl.word3 == (cycle == 4'd4)
           && ctl.word2 == (cycle == 4'd5)
           && ctl.word1 == (cycle == 4'd6)
           && ctl.word0 == (cycle == 4'd7)
           && ctl.coefficients == (cycle == 4'd8)
           && ctl.noise_update == (cycle == 4'd0)
           && ctl.process_load == (cycle == 4'd1);
  end

  assert property (@(posedge clk) disable iff (!rst_n) in_order |-> port_ok)
    else $error("state memory access in slot cycle %0d differs from the program table", $sampled(cycle));
  assert property (@(posedge clk) disable iff (!rst_n) in_order |-> mul1_ok)
    else $error("multiplier 1 in slot cycle %0d differs from the program table", $sampled(cycle));
  assert property (@(posedge clk) disable iff (!rst_n) in_order |-> mul2_ok)
    else $error("multiplier 2 in slot cycle %0d differs from the program table", $sampled(cycle));
  assert property (@(posedge clk) disable iff (!rst_n) in_order |-> load_ok)
    else $error("read data load in slot cycle %0d differs from the program table", $sampled(cycle));

endmodule

// Gyumri-AQM block testbench

`timescale 1ns / 1ps

module aqm_top_tb;

  import aqm_pkg::PROB_W;

  localparam int GROUPS    = 4;
  localparam int FLOWS     = 256;
  localparam int BUCKETS   = 512;
  localparam int LATENCY   = 12;
  localparam int PREV_BITS = 28 - PROB_W;
  localparam int POOL      = 32;
  localparam int CHARGED   = 128;

  localparam longint PROB_MAX     = (longint'(1) << PROB_W) - 1;
  localparam longint EXPIRY_LIMIT = longint'(1) << 18;
  localparam longint WALK_CYCLES  = 256 * 64;

  localparam real PCLK_PERIOD  = 20.0;
  localparam real RESET_LENGTH = 3.0 * PCLK_PERIOD;

  // Verdicts can still leave the block at the first RESET_WINDOW clk edges
  // after rst_n falls, because the core reset acts on clk edges.
  localparam int RESET_WINDOW = 3;

  // A descriptor sampled at edge n of the block pins takes time_now at slice
  // edge 7, which is edge n + 9 at the block, so it uses the count that edge
  // n + 8 left.
  localparam int NOW_EDGE = 8;

  // Probes of the time_write run: low-latency packets of 1000 bytes at p' of
  // 2047 are charged one tick under the threshold of their flows.
  localparam int     PROBES          = 40;
  localparam longint PROBE_CHARGE    = (longint'(1000) * 4094) >> (PROB_W - 1);
  localparam longint PROBE_THRESHOLD = PROBE_CHARGE + 1;

  // A low-latency packet of 10 bytes at full-scale pl is charged this much.
  localparam longint LAPSE_CHARGE = (longint'(10) * PROB_MAX) >> (PROB_W - 1);

  // Cycles from the pclk edge of the access phase of a PI-window read to the
  // slice cycle that serves it, from the release of rst_n to the first sweep
  // cycle, and from the access phase of the write that clears ISO_EN to the
  // first sweep cycle of slices 2 and 3. They are taken from the RTL, and a
  // wrong value only makes the sweep reads miss the sweep writes.
  localparam int READ_LEAD        = 6;
  localparam int CORE_SWEEP_DELAY = 4;
  localparam int ISO_SWEEP_DELAY  = 6;

  // Cycles from the pclk edge of the access phase of the write that sets
  // UPD_EN to the first update, less UPD_PERIOD, and from the access phase of
  // a broadcast write to the edge that loads the top's copy. Also taken from
  // the RTL, they only centre the sweep of write timing on the update.
  localparam int FIRE_LEAD  = 4;
  localparam int WRITE_LEAD = 8;

  // register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_UPD_PERIOD    = 16'h000C;
  localparam logic [15:0] ADDR_TICK_DIV      = 16'h0010;
  localparam logic [15:0] ADDR_TIME          = 16'h0014;
  localparam logic [15:0] ADDR_CNT_CLEAR     = 16'h0018;
  localparam logic [15:0] ADDR_GAINS         = 16'h0020;
  localparam logic [15:0] ADDR_SHIFTS        = 16'h0024;
  localparam logic [15:0] ADDR_SLICE_CONTROL = 16'h0028;
  localparam logic [15:0] ADDR_SEED          = 16'h002C;

  // slice registers in the slice window
  localparam int SREG_GAINS   = 0;
  localparam int SREG_SHIFTS  = 1;
  localparam int SREG_CONTROL = 2;
  localparam int SREG_SEED    = 3;
  localparam int SREG_STATUS  = 4;

  // reset values and field masks
  localparam logic [31:0] ID_VALUE            = 32'h4151_4D01;
  localparam logic [31:0] CONTROL_RESET       = 32'h0000_0001;
  localparam logic [31:0] UPD_PERIOD_RESET    = 32'd1000;
  localparam logic [31:0] TICK_DIV_RESET      = 32'd120;
  localparam logic [31:0] GAINS_RESET         = {16'd56295, 16'd2815};
  localparam logic [31:0] SHIFTS_RESET        = {6'd0, 2'd1, 6'd0, 2'd1, 3'd0, 5'(PROB_W - 1), 3'd0, 5'(40 - PROB_W)};
  localparam logic [31:0] SLICE_CONTROL_RESET = 32'h0000_0007;
  localparam logic [31:0] SEED_RESET          = 32'h2545_F491;
  localparam logic [31:0] SHIFTS_MASK         = 32'h0303_1F1F;
  localparam logic [31:0] PI_SWEPT            = 32'hF << PREV_BITS;

  typedef enum logic [1:0] {MODE_OFF, MODE_NONE, MODE_PLAIN, MODE_FULL} mode_e;

  typedef struct {
    longint       sample_edge;
    bit           report;
    bit           discard;
    logic [127:0] data;
  } item_t;

  typedef enum logic [1:0] {TIME_EXACT, TIME_OFFSET, TIME_UNKNOWN} time_e;

  typedef struct {
    longint      due;
    logic [15:0] data;
    bit          optional;
  } expect_t;

  typedef struct {
    longint      start_edge;
    longint      sure_edge;
    logic [31:0] gains;
    logic [31:0] shifts;
  } setting_t;

  typedef struct {
    int          group;
    int          flow;
    logic [31:0] word;
    longint      last_poll;
    longint      last_low;
    longint      last_high;
    int          changes;
    int          strict_changes;
    bit          fell;
  } watch_t;

  // block ports
  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [15:0]  paddr   = '0;
  logic [31:0]  pwdata  = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         desc_valid    [GROUPS];
  logic [127:0] desc_data     [GROUPS];
  logic         verdict_valid [GROUPS];
  logic [15:0]  verdict_data  [GROUPS];
  logic         report_valid  [GROUPS];
  logic [31:0]  report_data   [GROUPS];
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [10:0]  scan_in   = '0;
  logic [10:0]  scan_out;

  // pins, written only by module processes
  logic         rst_n_pin;
  logic         presetn_pin;
  logic         psel_pin;
  logic         penable_pin;
  logic         pwrite_pin;
  logic [15:0]  paddr_pin;
  logic [31:0]  pwdata_pin;
  logic         desc_valid_pin   [GROUPS];
  logic [127:0] desc_data_pin    [GROUPS];
  logic         report_valid_pin [GROUPS];
  logic [31:0]  report_data_pin  [GROUPS];

  aqm_top dut (
    .clk           (clk),
    .rst_n         (rst_n_pin),
    .pclk          (pclk),
    .presetn       (presetn_pin),
    .psel          (psel_pin),
    .penable       (penable_pin),
    .pwrite        (pwrite_pin),
    .paddr         (paddr_pin),
    .pwdata        (pwdata_pin),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .desc0_valid   (desc_valid_pin[0]),
    .desc0_data    (desc_data_pin[0]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data (verdict_data[0]),
    .report0_valid (report_valid_pin[0]),
    .report0_data  (report_data_pin[0]),
    .desc1_valid   (desc_valid_pin[1]),
    .desc1_data    (desc_data_pin[1]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data (verdict_data[1]),
    .report1_valid (report_valid_pin[1]),
    .report1_data  (report_data_pin[1]),
    .desc2_valid   (desc_valid_pin[2]),
    .desc2_data    (desc_data_pin[2]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data (verdict_data[2]),
    .report2_valid (report_valid_pin[2]),
    .report2_data  (report_data_pin[2]),
    .desc3_valid   (desc_valid_pin[3]),
    .desc3_data    (desc_data_pin[3]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data (verdict_data[3]),
    .report3_valid (report_valid_pin[3]),
    .report3_data  (report_data_pin[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    pclk_phase_ns;
  longint edge_count;
  int     errors;

  // stimulus state
  mode_e  group_mode     [GROUPS];
  bit     random_descs   [GROUPS];
  bit     random_reports [GROUPS];
  bit     held           [GROUPS];
  longint last_desc      [GROUPS];
  longint last_report    [GROUPS];
  item_t  directed       [GROUPS][$];
  expect_t expected      [GROUPS][$];
  int     traffic_flow   [GROUPS][$];
  bit     ll_report_ok   [GROUPS][FLOWS];
  bit     classic_report_ok [GROUPS][FLOWS];
  logic [103:0] tuple_pool [GROUPS][POOL];
  int     desc_gap;
  int     desc_percent;
  int     report_percent;
  int     sojourn_limit;
  bit     traffic_hold;
  bit     plain_window;
  longint release_edge;
  int     special_flow [GROUPS][4];
  logic [63:0] random_state;

  // model of the block
  logic [63:0] flow_entry    [GROUPS][FLOWS];
  logic [31:0] pi_word       [GROUPS][FLOWS];
  logic [15:0] delay_c       [GROUPS][FLOWS];
  logic [15:0] delay_l       [GROUPS][FLOWS];
  bit          reported_c    [GROUPS][FLOWS];
  bit          reported_l    [GROUPS][FLOWS];
  logic [31:0] bucket        [GROUPS][BUCKETS];
  logic [31:0] rng           [GROUPS];
  logic [31:0] slice_gains   [GROUPS];
  logic [31:0] slice_shifts  [GROUPS];
  logic [31:0] slice_control [GROUPS];
  logic [31:0] copy_gains;
  logic [31:0] copy_shifts;
  logic [31:0] copy_control;
  logic [31:0] copy_seed;
  logic [31:0] top_control;
  logic [31:0] upd_period;

  // time count of the block, followed edge by edge from the pins
  logic [23:0] time_count;
  logic [15:0] prescale_count;
  logic [15:0] tick_divider;
  bit          core_stage1;
  bit          core_stage2;
  time_e       time_state;
  longint      time_slack;
  logic [15:0] prescale_seen  [64];
  bit          bucket_offset  [GROUPS][BUCKETS];
  longint      fall_edge;

  // results
  longint unsigned pin_count [GROUPS][5];
  longint window_start;
  longint window_end;
  longint window_count [GROUPS];
  int     latency_min;
  int     latency_max;
  longint verdicts_total;

  // APB master state
  bit          request_pending;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  bit          reply_error;
  bit          reply_done;
  bit      apb_abort;
  realtime apb_started;
  realtime apb_setup;
  realtime apb_ended;

  // aging run
  logic [31:0]  old_pi         [GROUPS][FLOWS];
  int           aging_flow     [GROUPS];
  logic [103:0] charged_tuple  [GROUPS][CHARGED];
  bit           charged_bucket [GROUPS][BUCKETS];
  int           tally;
  int           second_update  [GROUPS];
  realtime      clk_edge_time;
  realtime      clk_period_seen;

  // PI watch state
  watch_t   watch [$];
  setting_t setting [GROUPS][$];

  // time_write run
  logic [127:0] probe_desc [PROBES];
  bit           count_redirects;
  int           redirect_seen;
  int           redirect_checked;

  // watchdog and APB reset monitor
  realtime      watchdog_at;
  int           apb_reset_edges;

  // broadcast writes during PI walks
  logic [31:0] walk_gains    [2][FLOWS];
  logic [31:0] walk_shifts   [2][FLOWS];
  logic [15:0] sweep_address [FLOWS];
  logic [31:0] sweep_value   [FLOWS];
  longint      first_fire;
  int          walk_wrong;
  int          walk_either;
  int          walk_stale;
  int          walk_writes;

  // ---------------------------------------------------------------------------
  // Bench class
  // ---------------------------------------------------------------------------

  // Every task and function sits in a class, because Verilator would inline
  // them into each caller and the bench would take minutes to compile.
  class aqm_bench;
    // ---------------------------------------------------------------------------
    // Utilities
    // ---------------------------------------------------------------------------

    function automatic logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function automatic int random_range(int unsigned span);
      return int'(random32() % span);
    endfunction

    function automatic bit chance(int percent);
      return random_range(100) < percent;
    endfunction

    function automatic void finish_bench();
      if (errors != 0) begin
        $display("BENCH FAIL (%0d errors)", errors);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    // state that every test of a run starts from; the flow tables keep their
    // entries, as they do through a reset
    function automatic void start_test();
      traffic_hold    = 0;
      plain_window    = 0;
      desc_gap        = 2;
      desc_percent    = 50;
      report_percent  = 50;
      sojourn_limit   = 3000;
      window_start    = 0;
      window_end      = 0;
      count_redirects = 0;
      watch.delete();
      for (int g = 0; g < GROUPS; g++) begin
        desc_valid[g]     = 1'b0;
        desc_data[g]      = '0;
        report_valid[g]   = 1'b0;
        report_data[g]    = '0;
        group_mode[g]     = MODE_OFF;
        random_descs[g]   = 0;
        random_reports[g] = 0;
        last_desc[g]      = -10;
        last_report[g]    = -10;
        window_count[g]   = 0;
        directed[g].delete();
        setting[g].delete();
        for (int f = 0; f < FLOWS; f++) begin
          ll_report_ok[g][f]      = 0;
          classic_report_ok[g][f] = 0;
        end
      end
    endfunction

    function automatic void fail(input string message);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (errors >= 20) begin
        $display("too many errors, stopping");
        finish_bench();
      end
    endfunction

    task automatic wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_pclk(input int count);
      repeat (count) @(posedge pclk);
      #1;
    endtask

    function automatic logic [15:0] counter_address(int group, int k);
      return 16'(32'h0100 + 32'h20 * group + 4 * k);
    endfunction

    function automatic logic [15:0] slice_address(int group, int r);
      return 16'(32'h0800 + 32'h100 * group + 4 * r);
    endfunction

    function automatic logic [15:0] flow_address(int group, int flow, int half);
      return 16'(32'h1000 + 32'h800 * group + 8 * flow + 4 * half);
    endfunction

    function automatic logic [15:0] pi_address(int group, int flow);
      return 16'(32'h4000 + 32'h400 * group + 4 * flow);
    endfunction

    // ---------------------------------------------------------------------------
    // Reference arithmetic
    // ---------------------------------------------------------------------------

    function automatic logic [31:0] xorshift(input logic [31:0] x);
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      return x;
    endfunction

    function automatic logic [15:0] crc16(input logic [111:0] key);
      logic [15:0] value = 16'hFFFF;
      for (int i = 111; i >= 0; i--) begin
        value = {value[14:0], 1'b0} ^ ((value[15] ^ key[i]) ? 16'h1021 : 16'h0000);
      end
      return value;
    endfunction

    function automatic logic [8:0] bucket_index(input logic [127:0] descriptor);
      logic [15:0] hash = crc16(descriptor[127:16]);
      return hash[8:0];
    endfunction

    function automatic longint limit(input longint value, input longint maximum);
      if (value < 0) return 0;
      if (value > maximum) return maximum;
      return value;
    endfunction

    function automatic longint signed24(input logic [23:0] value);
      return value[23] ? longint'(value) - (longint'(1) << 24) : longint'(value);
    endfunction

    function automatic logic [31:0] seed_state(input logic [31:0] value);
      return (value == 0) ? 32'd1 : value;
    endfunction

    function automatic logic [PROB_W-1:0] pi_prob(input logic [31:0] word);
      return word[31 -: PROB_W];
    endfunction

    function automatic logic [1:0] pi_age_c(input logic [31:0] word);
      return word[PREV_BITS + 3 -: 2];
    endfunction

    function automatic logic [1:0] pi_age_l(input logic [31:0] word);
      return word[PREV_BITS + 1 -: 2];
    endfunction

    function automatic bit ll_idle(int group, int flow);
      logic [1:0] idle_updates = slice_shifts[group][25:24];
      return idle_updates != 0 && !reported_l[group][flow] && pi_age_l(pi_word[group][flow]) >= idle_updates;
    endfunction

    // one PI update of a flow
    function automatic logic [31:0] pi_next(input logic [31:0] word, input logic [15:0] target, input logic [15:0] delay,
                                            input bit got_classic, input bit got_ll, input logic [31:0] gains,
                                            input logic [31:0] shifts);
      longint p        = longint'(word[31 -: PROB_W]);
      longint age_c    = longint'(pi_age_c(word));
      longint age_l    = longint'(pi_age_l(word));
      longint prev     = longint'(word[PREV_BITS-1:0]);
      longint idle     = longint'(shifts[25:24]);
      longint alpha    = longint'(gains[15:0]);
      longint beta     = longint'(gains[31:16]);
      longint d;
      longint dp;
      longint delta;
      age_c = got_classic ? 0 : ((age_c + 1 > 3) ? 3 : age_c + 1);
      age_l = got_ll ? 0 : ((age_l + 1 > 3) ? 3 : age_l + 1);
      d     = (idle != 0 && age_c >= idle) ? 0 : longint'(delay);
      dp    = prev << (16 - PREV_BITS);
      delta = (alpha * (d - longint'(target)) + beta * (d - dp)) >>> shifts[4:0];
      p     = limit(p + delta, PROB_MAX);
      prev  = d >> (16 - PREV_BITS);
      return {p[PROB_W-1:0], age_c[1:0], age_l[1:0], prev[PREV_BITS-1:0]};
    endfunction

    function automatic logic [15:0] plain_verdict(input logic [127:0] descriptor);
      return {descriptor[23:16], descriptor[3], 3'b000, 1'b1, 3'b000};
    endfunction

    // full decision for one descriptor, updating generator and bucket
    function automatic logic [15:0] predict(int group, input logic [127:0] descriptor, input logic [23:0] now);
      logic [7:0]  flow       = descriptor[23:16];
      logic [10:0] length     = descriptor[15:5];
      logic [1:0]  ecn        = descriptor[4:3];
      bit          low_latency = ecn[0];
      logic [63:0] entry      = flow_entry[group][flow];
      logic [31:0] shifts     = slice_shifts[group];
      logic [31:0] control    = slice_control[group];
      longint      ramp_scale = longint'(entry[63:48]);
      longint      ramp_min   = longint'(entry[47:32]);
      longint      threshold  = longint'(entry[31:16]);
      longint      p          = longint'(pi_prob(pi_word[group][flow]));
      longint      pc;
      longint      coupled;
      longint      dl;
      longint      ramp;
      longint      pl;
      longint      r;
      bit          drop = 0;
      bit          mark = 0;
      bit          redirect = 0;

      // probabilities
      pc      = (p * p) >> PROB_W;
      coupled = limit(p << shifts[17:16], PROB_MAX);
      dl      = ll_idle(group, flow) ? 0 : longint'(delay_l[group][flow]);
      ramp    = (dl <= ramp_min) ? 0 : limit(((dl - ramp_min) * ramp_scale) >> (24 - PROB_W), PROB_MAX);
      pl      = (coupled > ramp) ? coupled : ramp;

      // step the generator
      rng[group] = xorshift(rng[group]);
      r = longint'(rng[group][31 -: PROB_W]);

      // queue protection
      if (low_latency && control[1]) begin
        logic [15:0] hash   = crc16(descriptor[127:16]);
        logic [8:0]  index  = hash[8:0];
        logic [31:0] word   = bucket[group][index];
        longint      charge = limit((longint'(length) * pl) >> shifts[12:8], 65535);
        longint      lead   = signed24(word[23:0] - now);
        bit          live   = word[31:24] == flow && lead > 0;
        longint      score  = (live ? lead : 0) + charge;
        bit          capped = score > EXPIRY_LIMIT;
        bit          stale  = time_state == TIME_OFFSET && !bucket_offset[group][index];
        if (time_state == TIME_UNKNOWN) begin
          $display("ERROR bench: queue protection used while the time count is unknown");
          errors++;
        end
        if (capped) score = EXPIRY_LIMIT;
        redirect = score > threshold;

        // An expiry written before the count became uncertain can lie up to
        // time_slack ticks nearer in the slice's count, which must not change
        // the outcome.
        if (stale) begin
          longint other_lead  = lead - time_slack;
          bit     other_live  = word[31:24] == flow && other_lead > 0;
          longint other_score = (other_live ? other_lead : 0) + charge;
          bit     other_cap   = other_score > EXPIRY_LIMIT;
          if (other_cap) other_score = EXPIRY_LIMIT;
          if (other_live != live || other_cap != capped || (other_score > threshold) != redirect) begin
            $display("ERROR bench: group %0d bucket %0d gives a verdict that depends on the edge of the TICK_DIV write",
                     group, index);
            errors++;
          end
        end
        bucket[group][index]        = {flow, 24'(longint'(now) + score)};
        bucket_offset[group][index] = time_state == TIME_OFFSET && (!stale || !live || capped);
      end

      // outcome
      if (control[0]) begin
        if (!low_latency) begin
          if (r < pc) begin
            if (ecn == 2'b10 && control[2]) mark = 1;
            else drop = 1;
          end
        end else if (redirect) begin
          mark = r < pc;
        end else begin
          mark = r < pl;
        end
      end
      return {flow, low_latency && !redirect, drop, mark, redirect, 1'b0, 3'b000};
    endfunction

    function automatic void model_report(int group, input logic [31:0] report);
      int flow = int'(report[31:24]);
      if (report[23]) begin
        delay_l[group][flow]    = report[15:0];
        reported_l[group][flow] = 1;
      end else begin
        delay_c[group][flow]    = report[15:0];
        reported_c[group][flow] = 1;
      end
    endfunction

    // state of a slice after its reset and sweep
    function automatic void model_slice_reset(int group);
      for (int f = 0; f < FLOWS; f++) begin
        pi_word[group][f]    = PI_SWEPT;
        delay_c[group][f]    = '0;
        delay_l[group][f]    = '0;
        reported_c[group][f] = 0;
        reported_l[group][f] = 0;
      end
      for (int b = 0; b < BUCKETS; b++) begin
        bucket[group][b]        = {8'd0, time_count};
        bucket_offset[group][b] = time_state == TIME_OFFSET;
      end
      slice_gains[group]   = copy_gains;
      slice_shifts[group]  = copy_shifts;
      slice_control[group] = copy_control;
      rng[group]           = seed_state(copy_seed);
    endfunction

    function automatic void model_core_reset();
      copy_gains   = GAINS_RESET;
      copy_shifts  = SHIFTS_RESET;
      copy_control = SLICE_CONTROL_RESET;
      copy_seed    = SEED_RESET;
      top_control  = CONTROL_RESET;
      upd_period   = UPD_PERIOD_RESET;
      for (int g = 0; g < GROUPS; g++) begin
        model_slice_reset(g);
        for (int k = 0; k < 5; k++) pin_count[g][k] = 0;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Time count
    // ---------------------------------------------------------------------------

    function automatic logic [15:0] last_count(input logic [15:0] divider);
      return (divider == 16'd0) ? 16'd0 : divider - 16'd1;
    endfunction

    // One clk edge of the time count behind the two-flop core reset
    // synchronizer. A register that the core reset clears holds its reset
    // value at the edge where the reset ends.
    function automatic void step_time();
      bit held_before = !core_stage2;
      core_stage2 = core_stage1;
      core_stage1 = rst_n_pin;
      prescale_seen[edge_count % 64] = prescale_count;
      if (held_before || !core_stage2) begin
        prescale_count = '0;
        time_count     = '0;
        tick_divider   = 16'(TICK_DIV_RESET);
        time_state     = TIME_EXACT;
        time_slack     = 0;
      end else if (prescale_count >= last_count(tick_divider)) begin
        prescale_count = '0;
        time_count     = time_count + 24'd1;
      end else begin
        prescale_count = prescale_count + 16'd1;
      end
    endfunction

    // the count that a later edge leaves, with the divider unchanged
    function automatic logic [23:0] time_after(input longint target);
      logic [15:0] prescale = prescale_count;
      logic [23:0] count    = time_count;
      for (longint e = edge_count + 1; e <= target; e++) begin
        if (prescale >= last_count(tick_divider)) begin
          prescale = '0;
          count    = count + 24'd1;
        end else begin
          prescale = prescale + 16'd1;
        end
      end
      return count;
    endfunction

    // ---------------------------------------------------------------------------
    // Stream driver
    // ---------------------------------------------------------------------------

    function automatic logic [127:0] make_descriptor(int group, int flow);
      logic [103:0] tuple;
      logic [10:0]  length;
      int           pick = random_range(10);
      if (random_range(2) == 0) begin
        tuple = tuple_pool[group][random_range(POOL)];
      end else begin
        tuple = {random32(), random32(), random32(), 8'(random32())};
      end
      if (pick < 6)      length = 11'(64 + random_range(1455));
      else if (pick < 8) length = 11'(random_range(64));
      else               length = 11'(1519 + random_range(529));
      return {tuple, 8'(flow), length, 2'(random_range(4)), 3'(random_range(8))};
    endfunction

    function automatic logic [31:0] make_report(int flow, bit low_latency, int sojourn);
      return {8'(flow), low_latency, 7'(random_range(128)), 16'(sojourn)};
    endfunction

    function automatic void send_report(int group, longint sample_edge, input logic [31:0] data, bit discard);
      report_valid[group] = 1'b1;
      report_data[group]  = data;
      if (!discard) last_report[group] = sample_edge;
      if (group_mode[group] == MODE_FULL && !discard) model_report(group, data);
    endfunction

    function automatic void send_descriptor(int group, longint sample_edge, input logic [127:0] data, bit discard);
      expect_t item;
      desc_valid[group] = 1'b1;
      desc_data[group]  = data;
      if (discard) return;
      last_desc[group] = sample_edge;
      item.due      = sample_edge + LATENCY;
      item.optional = 0;
      case (group_mode[group])
        MODE_PLAIN: begin
          item.data = plain_verdict(data);
          expected[group].push_back(item);
        end
        MODE_FULL: begin
          item.data = predict(group, data, time_after(sample_edge + NOW_EDGE));
          expected[group].push_back(item);
        end
        default: ;
      endcase
    endfunction

    function automatic void drive_group(int group);
      longint next_edge = edge_count + 1;
      desc_valid[group]   = 1'b0;
      report_valid[group] = 1'b0;
      desc_data[group]    = {random32(), random32(), random32(), random32()};
      report_data[group]  = random32();

      // directed items, reports ahead of descriptors
      while (directed[group].size() != 0 && directed[group][0].sample_edge <= next_edge) begin
        item_t item = directed[group].pop_front();
        if (item.sample_edge < next_edge) begin
          $display("ERROR bench: directed item of group %0d scheduled in the past", group);
          errors++;
        end else if (item.report) begin
          send_report(group, next_edge, item.data[31:0], item.discard);
        end else begin
          send_descriptor(group, next_edge, item.data, item.discard);
        end
      end
      if (traffic_hold || group_mode[group] == MODE_OFF) return;

      // random report
      if (random_reports[group] && !report_valid[group] && next_edge - last_report[group] >= 2 &&
          chance(report_percent) && traffic_flow[group].size() != 0) begin
        int flow = traffic_flow[group][random_range(traffic_flow[group].size())];
        bit low_latency = random_range(2) == 1;
        if (low_latency && !ll_report_ok[group][flow]) low_latency = 0;
        if (!low_latency && !classic_report_ok[group][flow]) low_latency = 1;
        if (low_latency ? ll_report_ok[group][flow] : classic_report_ok[group][flow]) begin
          send_report(group, next_edge, make_report(flow, low_latency, random_range(sojourn_limit)), 0);
        end
      end

      // random descriptor
      if (random_descs[group] && !desc_valid[group] && next_edge - last_desc[group] >= desc_gap &&
          chance(desc_percent) && traffic_flow[group].size() != 0) begin
        int flow = traffic_flow[group][random_range(traffic_flow[group].size())];
        send_descriptor(group, next_edge, make_descriptor(group, flow), 0);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Verdict monitor
    // ---------------------------------------------------------------------------

    function automatic void count_verdict(int group, input logic [15:0] data);
      if (!data[7] && !data[6]) pin_count[group][0]++;
      if (data[7]) pin_count[group][1]++;
      if (data[6]) pin_count[group][2]++;
      if (data[5]) pin_count[group][3]++;
      if (data[4]) pin_count[group][4]++;
      if (edge_count >= window_start && edge_count < window_end) window_count[group]++;
      verdicts_total++;
    endfunction

    function automatic void check_group(int g);
      // The power-up reset takes effect only after RESET_WINDOW edges, and
      // until then the outputs show whatever state the block started in.
      if (edge_count <= RESET_WINDOW) return;
      if (held[g] && (verdict_valid[g] !== 1'b0 || verdict_data[g] !== 16'h0000)) begin
        $display("ERROR at %0.3f ns: group %0d is isolated but drives verdict_valid %b data %h",
                 $realtime, g, verdict_valid[g], verdict_data[g]);
        errors++;
      end
      if (verdict_valid[g] === 1'b1) begin
        count_verdict(g, verdict_data[g]);
        if (count_redirects) begin
          redirect_checked++;
          if (verdict_data[g][4]) redirect_seen++;
        end
        if (expected[g].size() == 0) begin
          $display("ERROR at %0.3f ns: group %0d unexpected verdict %h at edge %0d",
                   $realtime, g, verdict_data[g], edge_count);
          errors++;
        end else begin
          expect_t item = expected[g].pop_front();
          int latency = int'(edge_count - (item.due - LATENCY));
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (item.due != edge_count) begin
            $display("ERROR at %0.3f ns: group %0d verdict %h after %0d cycles, expected %0d",
                     $realtime, g, verdict_data[g], latency, LATENCY);
            errors++;
          end else if (verdict_data[g] !== item.data) begin
            $display("ERROR at %0.3f ns: group %0d verdict for edge %0d is %h, expected %h",
                     $realtime, g, item.due - LATENCY, verdict_data[g], item.data);
            errors++;
          end
        end
      end else if (verdict_valid[g] !== 1'b0) begin
        $display("ERROR at %0.3f ns: group %0d verdict_valid is %b", $realtime, g, verdict_valid[g]);
        errors++;
      end else if (expected[g].size() != 0 && expected[g][0].due <= edge_count) begin
        expect_t item = expected[g].pop_front();
        if (!item.optional) begin
          $display("ERROR at %0.3f ns: group %0d missing verdict %h for the descriptor of edge %0d",
                   $realtime, g, item.data, item.due - LATENCY);
          errors++;
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // APB master
    // ---------------------------------------------------------------------------

    // Callers hand each transfer to one agent process. This keeps the body of
    // the transfer out of every call site, which Verilator would inline.
    task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit slverr, output bit done);
      request_write   = write;
      request_address = address;
      request_data    = data;
      request_pending = 1'b1;
      wait (!request_pending);
      read_data = reply_data;
      slverr    = reply_error;
      done      = reply_done;
    endtask

    // Drive at once and sample 2 ns before each rising edge of pclk, so that a
    // transfer can start in the first cycle after a reset ends.
    task automatic apb_execute(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit slverr, output bit done);
      int waits = 0;
      read_data = '0;
      slverr    = 1'b0;
      done      = 1'b0;
      apb_abort = 1'b0;
      if (!presetn) return;
      apb_started = $realtime;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = address;
      pwdata  = write ? data : random32();
      @(posedge pclk);
      apb_setup = $realtime;
      #1;
      if (apb_abort) return;
      penable = 1'b1;
      forever begin
        #(PCLK_PERIOD - 3.0);
        if (apb_abort) return;
        if (pready === 1'b1) begin
          read_data = prdata;
          slverr    = pslverr;
          done      = 1'b1;
          apb_ended = $realtime;
          @(posedge pclk);
          #1;
          if (!apb_abort) begin
            psel    = 1'b0;
            penable = 1'b0;
          end
          return;
        end
        waits++;
        if (waits > 100) begin
          fail($sformatf("APB access to %h never ends", address));
          psel    = 1'b0;
          penable = 1'b0;
          return;
        end
        @(posedge pclk);
        #1;
      end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit slverr;
      bit done;
      apb_transfer(1'b1, address, data, read_data, slverr, done);
      if (!done) fail($sformatf("write of %h to %h did not complete", data, address));
      else if (slverr) fail($sformatf("write of %h to %h ended with pslverr", data, address));
      else if (read_data !== 32'h0) fail($sformatf("write to %h returned prdata %h", address, read_data));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      bit slverr;
      bit done;
      apb_transfer(1'b0, address, 32'h0, data, slverr, done);
      if (!done) fail($sformatf("read of %h did not complete", address));
      else if (slverr) fail($sformatf("read of %h ended with pslverr", address));
    endtask

    task automatic reg_check(input logic [15:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== value) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, value));
    endtask

    // an access that must end with pslverr and read data 0
    task automatic reg_error(input bit write, input logic [15:0] address, input string name, output realtime duration);
      logic [31:0] data;
      bit slverr;
      bit done;
      apb_transfer(write, address, random32(), data, slverr, done);
      duration = apb_ended - apb_started;
      if (!done) fail($sformatf("%s %s at %h did not complete", name, write ? "write" : "read", address));
      else if (!slverr) fail($sformatf("%s %s at %h ended without pslverr", name, write ? "write" : "read", address));
      else if (data !== 32'h0) fail($sformatf("%s %s at %h ended with prdata %h", name, write ? "write" : "read", address, data));
    endtask

    task automatic wait_ready(input logic [3:0] mask);
      logic [31:0] status;
      for (int i = 0; i < 400; i++) begin
        reg_read(ADDR_STATUS, status);
        if ((status[3:0] & mask) == mask) return;
      end
      fail($sformatf("slices %b never became ready, STATUS %h", mask, status));
    endtask

    // ---------------------------------------------------------------------------
    // Configuration helpers
    // ---------------------------------------------------------------------------

    task automatic drain();
      traffic_hold = 1;
      wait_cycles(LATENCY + 4);
    endtask

    task automatic write_control(input logic [31:0] value);
      logic [31:0] old = top_control;
      reg_write(ADDR_CONTROL, value);
      top_control = value & 32'h3;
      for (int g = 2; g < GROUPS; g++) begin
        if (!old[0] && top_control[0]) held[g] = 1;
        if (old[0] && !top_control[0]) begin
          held[g] = 0;
          model_slice_reset(g);
        end
      end
    endtask

    // Stop traffic around a broadcast write that changes verdicts, because the
    // cycle at which a slice takes it is not fixed.
    task automatic broadcast(input logic [15:0] address, input logic [31:0] value, input bit pause);
      bit resume = !traffic_hold;
      if (pause) drain();
      reg_write(address, value);
      case (address)
        ADDR_GAINS:         copy_gains   = value;
        ADDR_SHIFTS:        copy_shifts  = value & SHIFTS_MASK;
        ADDR_SLICE_CONTROL: copy_control = value & 32'h7;
        default:            copy_seed    = value;
      endcase
      wait_cycles(40);
      for (int g = 0; g < GROUPS; g++) begin
        if (held[g]) continue;
        slice_gains[g]   = copy_gains;
        slice_shifts[g]  = copy_shifts;
        slice_control[g] = copy_control;
        if (address == ADDR_SEED) rng[g] = seed_state(copy_seed);
      end
      if (pause && resume) traffic_hold = 0;
    endtask

    task automatic check_slice_registers(input int group);
      reg_check(slice_address(group, SREG_GAINS), copy_gains, $sformatf("slice %0d GAINS", group));
      reg_check(slice_address(group, SREG_SHIFTS), copy_shifts, $sformatf("slice %0d SHIFTS", group));
      reg_check(slice_address(group, SREG_CONTROL), copy_control, $sformatf("slice %0d CONTROL", group));
      reg_check(slice_address(group, SREG_SEED), copy_seed, $sformatf("slice %0d SEED", group));
    endtask

    // Write TICK_DIV and follow the change in the time count. The write
    // takes effect at a clk edge that the bench knows only to the span of the
    // transfer. Where that edge makes no difference the count stays exact. A
    // change to 1 leaves the slice's count up to time_slack ticks ahead of
    // the bench's, and any other change leaves it unknown.
    task automatic write_tick_div(input logic [31:0] value);
      bit          resume   = !traffic_hold;
      logic [15:0] old_last = last_count(tick_divider);
      logic [15:0] new_last = last_count(value[15:0]);
      bit          same     = 1;
      longint      first;
      longint      last;
      drain();

      // keep the next tick of a slow divider out of the transfer
      if (time_state == TIME_EXACT && old_last >= 16'd64) begin
        while (int'(prescale_count) + 48 > int'(old_last)) @(negedge clk);
      end
      first = edge_count + 1;
      reg_write(ADDR_TICK_DIV, value);
      last = edge_count;

      // compare the ticks of both dividers at every edge where it can land
      if (last - first >= 64) same = 0;
      for (longint e = first; e <= last && same; e++) begin
        logic [15:0] prescale = prescale_seen[e % 64];
        if ((prescale >= old_last) != (prescale >= new_last)) same = 0;
      end
      tick_divider = value[15:0];
      if (!same && time_state == TIME_EXACT && new_last == 16'd0) begin
        time_state = TIME_OFFSET;
        time_slack = last - first + 1;
      end else if (!same) begin
        time_state = TIME_UNKNOWN;
      end
      if (resume) traffic_hold = 0;
    endtask

    // A TIME write in traffic is ignored, and the verdicts go on matching.
    task automatic write_time(input string phase);
      logic [31:0] value = random32();
      $display("[%0.0f ns] %s: TIME written with %h", $realtime, phase, value);
      reg_write(ADDR_TIME, value);
    endtask

    // TIME reads the count that the bench follows, whatever was written to it.
    task automatic check_time(input string name);
      logic [31:0] data;
      logic [23:0] low = time_count;
      reg_read(ADDR_TIME, data);
      if (time_state == TIME_UNKNOWN) begin
        fail($sformatf("bench: %s checked while the time count is unknown", name));
      end else if (data[31:24] != 8'd0 || data[23:0] < low || longint'(data[23:0]) > longint'(time_count) + time_slack) begin
        fail($sformatf("%s: TIME reads %h, the count was %h to %h", name, data, low, 24'(longint'(time_count) + time_slack)));
      end
    endtask

    function automatic logic [63:0] random_entry();
      logic [15:0] ramp_scale = (random_range(4) == 0) ? 16'(random32()) : 16'(random_range(2048));
      logic [15:0] ramp_min   = 16'(random_range(1500));
      logic [15:0] threshold;
      logic [15:0] target     = 16'(random_range(20000));
      case (random_range(3))
        0:       threshold = 16'(random_range(200));
        1:       threshold = 16'(500 + random_range(8000));
        default: threshold = 16'(random32());
      endcase
      return {ramp_scale, ramp_min, threshold, target};
    endfunction

    task automatic write_flow(input int group, input int flow, input logic [63:0] entry);
      reg_write(flow_address(group, flow, 0), entry[31:0]);
      reg_write(flow_address(group, flow, 1), entry[63:32]);
      flow_entry[group][flow] = entry;
    endtask

    // pick distinct traffic flows in every group and write their entries
    task automatic setup_flows(input int count);
      for (int g = 0; g < GROUPS; g++) begin
        traffic_flow[g].delete();
        while (traffic_flow[g].size() < count) begin
          int flow = random_range(FLOWS);
          bit taken = 0;
          foreach (traffic_flow[g][i]) if (traffic_flow[g][i] == flow) taken = 1;
          if (!taken) traffic_flow[g].push_back(flow);
        end
        for (int i = 0; i < POOL; i++) tuple_pool[g][i] = {random32(), random32(), random32(), 8'(random32())};
      end
      for (int g = 0; g < GROUPS; g++) begin
        foreach (traffic_flow[g][i]) write_flow(g, traffic_flow[g][i], random_entry());
      end
    endtask

    task automatic set_traffic(input mode_e mode, input bit descs, input bit reports);
      for (int g = 0; g < GROUPS; g++) begin
        group_mode[g]     = held[g] ? MODE_NONE : mode;
        random_descs[g]   = descs;
        random_reports[g] = reports;
      end
      traffic_hold = 0;
    endtask

    task automatic wait_directed();
      for (int g = 0; g < GROUPS; g++) wait (directed[g].size() == 0);
      wait_cycles(LATENCY + 4);
    endtask

    // One report of each allowed queue for every traffic flow, so that no idle
    // state ends while descriptors of that flow are in flight.
    task automatic prime_reports(input logic [3:0] groups);
      bit saved_descs   [GROUPS];
      bit saved_reports [GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        int     count = 0;
        longint base  = edge_count + 8;
        saved_descs[g]   = random_descs[g];
        saved_reports[g] = random_reports[g];
        if (!groups[g]) continue;
        random_descs[g]   = 0;
        random_reports[g] = 0;
        group_mode[g]     = MODE_FULL;
        foreach (traffic_flow[g][n]) begin
          int flow = traffic_flow[g][n];
          if (ll_report_ok[g][flow]) begin
            schedule(g, base + 2 * count, 1, 0, {96'd0, make_report(flow, 1, random_range(sojourn_limit))});
            count++;
          end
          if (classic_report_ok[g][flow]) begin
            schedule(g, base + 2 * count, 1, 0, {96'd0, make_report(flow, 0, random_range(sojourn_limit))});
            count++;
          end
        end
      end
      wait_directed();
      for (int g = 0; g < GROUPS; g++) begin
        random_descs[g]   = saved_descs[g];
        random_reports[g] = saved_reports[g];
      end
    endtask

    // An empty phase prints the counts as well.
    task automatic check_counters(input string phase = "");
      logic [31:0] data;
      if (phase == "") $display("[%0.0f ns] checking counters against the verdicts at the pins", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 5; k++) begin
          reg_read(counter_address(g, k), data);
          if (data !== 32'(pin_count[g][k])) begin
            fail($sformatf("%scounter %0d of group %0d reads %0d, %0d seen at the pins", phase, k, g, data, pin_count[g][k]));
          end
        end
        if (phase == "") begin
          $display("  group %0d: classic %0d, low latency %0d, dropped %0d, marked %0d, redirected %0d", g,
                   pin_count[g][0], pin_count[g][1], pin_count[g][2], pin_count[g][3], pin_count[g][4]);
        end
      end
    endtask

    // Change rst_n away from a rising edge of clk, so that the bench and the
    // synchronizer agree on the edge that samples it.
    task automatic set_rst_n(input bit level);
      if ($realtime - clk_edge_time < 0.05 || clk_edge_time + clk_period_seen - $realtime < 0.05) #0.1;
      rst_n = level;
    endtask

    task automatic bring_up();
      set_rst_n(1'b0);
      presetn = 1'b0;
      #(RESET_LENGTH + 40.0 + real'(random_range(20000)) / 1000.0);
      model_core_reset();
      for (int g = 0; g < GROUPS; g++) held[g] = g >= 2;
      set_rst_n(1'b1);
      #(real'(random_range(30000)) / 1000.0);
      presetn = 1'b1;
      wait_pclk(5);
      $display("[%0.0f ns] resets released", $realtime);
    endtask

    task automatic power_up_all();
      write_control(top_control & ~32'h1);
      wait_ready(4'hF);
    endtask

    // ---------------------------------------------------------------------------
    // Workload at full rate
    // ---------------------------------------------------------------------------

    // Walk the PI sequencer once so that every traffic flow gets a nonzero p',
    // then read each flow's PI word back and check it against the update rule.
    task automatic seed_probabilities();
      logic [31:0] data;
      $display("[%0.0f ns] setting p' of the traffic flows by one PI walk", $realtime);
      broadcast(ADDR_GAINS, {16'h6000, 16'h6000}, 0);
      broadcast(ADDR_SHIFTS, (copy_shifts & ~32'h1F) | 32'(32 - PROB_W), 0);
      for (int g = 0; g < GROUPS; g++) begin
        longint base = edge_count + 8;
        foreach (traffic_flow[g][n]) begin
          schedule(g, base + 2 * n, 1, 0, {96'd0, make_report(traffic_flow[g][n], 0, random_range(65536))});
        end
      end
      set_traffic(MODE_FULL, 0, 0);
      wait_directed();
      reg_write(ADDR_UPD_PERIOD, 32'd64);
      write_control(top_control | 32'h2);
      wait_cycles(int'(WALK_CYCLES) + 300);
      write_control(top_control & ~32'h2);
      wait_cycles(40);
      for (int g = 0; g < GROUPS; g++) begin
        foreach (traffic_flow[g][n]) begin
          int          flow  = traffic_flow[g][n];
          logic [31:0] state = pi_word[g][flow];
          bit          found = 0;
          reg_read(pi_address(g, flow), data);
          for (int step = 0; step < 3 && !found; step++) begin
            state = pi_next(state, flow_entry[g][flow][15:0], delay_c[g][flow], step == 0 && reported_c[g][flow],
                            step == 0 && reported_l[g][flow], slice_gains[g], slice_shifts[g]);
            found = data === state;
          end
          if (!found) begin
            fail($sformatf("PI word of group %0d flow %0d is %h after one walk, expected %h after one update",
                           g, flow, data, pi_next(pi_word[g][flow], flow_entry[g][flow][15:0], delay_c[g][flow],
                           reported_c[g][flow], reported_l[g][flow], slice_gains[g], slice_shifts[g])));
          end
          pi_word[g][flow]    = data;
          reported_c[g][flow] = 0;
          reported_l[g][flow] = 0;
        end
      end
      $display("[%0.0f ns] PI words of %0d flows checked after the walk", $realtime, GROUPS * traffic_flow[0].size());
    endtask

    task automatic run_workload();
      int traffic_cycles = 6000;
      real slowest = 1.0e9;
      bring_up();
      wait_ready(4'h3);
      power_up_all();
      setup_flows(32);
      seed_probabilities();

      // half the flows keep an active low-latency queue
      for (int g = 0; g < GROUPS; g++) begin
        foreach (traffic_flow[g][n]) begin
          classic_report_ok[g][traffic_flow[g][n]] = 1;
          ll_report_ok[g][traffic_flow[g][n]] = n % 2 == 0;
        end
      end
      sojourn_limit = 3000;
      prime_reports(4'hF);

      // full rate on every group
      $display("[%0.0f ns] workload: one descriptor and one report every 2 cycles on every group", $realtime);
      desc_gap       = 2;
      desc_percent   = 100;
      report_percent = 100;
      sojourn_limit  = 3000;
      window_start   = edge_count + 200;
      window_end     = window_start + traffic_cycles - 400;
      set_traffic(MODE_FULL, 1, 1);
      for (int i = 0; i < 6; i++) begin
        wait_cycles(traffic_cycles / 6);
        $display("[%0.0f ns] workload %0d%%, %0d verdicts checked", $realtime, (i + 1) * 100 / 6, verdicts_total);
        if (i == 2) write_time("workload");
      end
      drain();
      check_time("TIME after the workload");
      check_counters();
      for (int g = 0; g < GROUPS; g++) begin
        reg_check(slice_address(g, SREG_STATUS), 32'h1, $sformatf("slice %0d STATUS after the workload", g));
      end

      // figures
      for (int g = 0; g < GROUPS; g++) begin
        real mpps = real'(window_count[g]) * 1000.0 / (real'(window_end - window_start) * period_ns);
        $display("  group %0d: %0d verdicts in %0d cycles, %0.3f Mpps", g, window_count[g], window_end - window_start, mpps);
        if (mpps < slowest) slowest = mpps;
      end
      if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE group_mpps %0.3f", slowest);
      $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    // ---------------------------------------------------------------------------
    // Register map and isolated slices
    // ---------------------------------------------------------------------------

    task automatic check_isolated(input int group, input realtime normal);
      realtime duration;
      realtime longest = 0.0;
      int flow = random_range(FLOWS);
      reg_error(0, flow_address(group, flow, 0), $sformatf("isolated slice %0d flow table", group), duration);
      if (duration > longest) longest = duration;
      reg_error(1, flow_address(group, flow, 1), $sformatf("isolated slice %0d flow table", group), duration);
      if (duration > longest) longest = duration;
      for (int r = 0; r < 5; r++) begin
        reg_error(0, slice_address(group, r), $sformatf("isolated slice %0d register %0d", group, r), duration);
        if (duration > longest) longest = duration;
        reg_error(1, slice_address(group, r), $sformatf("isolated slice %0d register %0d", group, r), duration);
        if (duration > longest) longest = duration;
      end
      reg_error(0, pi_address(group, flow), $sformatf("isolated slice %0d PI state", group), duration);
      if (duration > longest) longest = duration;
      if (longest > normal + 2.0 * PCLK_PERIOD) begin
        fail($sformatf("an access to isolated slice %0d took %0.1f ns, a register read %0.1f ns", group, longest, normal));
      end
    endtask

    task automatic run_registers();
      logic [31:0] data;
      realtime duration;
      realtime normal;
      logic [15:0] unmapped [24] = '{16'h001C, 16'h0030, 16'h003C, 16'h0040, 16'h00FC, 16'h0114, 16'h0118, 16'h011C,
                                   16'h0134, 16'h0174, 16'h0180, 16'h07FC, 16'h0814, 16'h0818, 16'h08FC, 16'h0B14,
                                   16'h0C00, 16'h0FFC, 16'h3000, 16'h3FFC, 16'h5000, 16'h7FFC, 16'h8000, 16'hFFFC};
      bring_up();

      // isolated slices right after reset
      $display("[%0.0f ns] accesses to isolated slices right after reset", $realtime);
      reg_read(ADDR_ID, data);
      normal = apb_ended - apb_started;
      if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
      for (int g = 2; g < GROUPS; g++) check_isolated(g, normal);
      reg_read(ADDR_STATUS, data);
      if (data[31:2] !== 30'h30) fail($sformatf("STATUS reads %h after reset, slices 2 and 3 must be held and not ready", data));

      // slices 0 and 1 during their sweep
      for (int g = 0; g < 2; g++) begin
        write_flow(g, 7, {32'h1357_9BDF, 32'h2468_ACE0});
        check_slice_registers(g);
        for (int r = 0; r < 4; r++) reg_error(1, slice_address(g, r), $sformatf("slice %0d register %0d write", g, r), duration);
      end
      wait_ready(4'h3);
      reg_check(ADDR_STATUS, 32'hC3, "STATUS after the sweep of slices 0 and 1");

      // reset values
      $display("[%0.0f ns] reset values", $realtime);
      reg_check(ADDR_ID, ID_VALUE, "ID");
      reg_check(16'h0003, ID_VALUE, "ID with paddr bits 1:0 set");
      reg_check(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
      reg_check(ADDR_UPD_PERIOD, UPD_PERIOD_RESET, "UPD_PERIOD");
      reg_check(ADDR_TICK_DIV, TICK_DIV_RESET, "TICK_DIV");
      reg_check(ADDR_CNT_CLEAR, 32'h0, "CNT_CLEAR");
      reg_check(ADDR_GAINS, GAINS_RESET, "GAINS");
      reg_check(ADDR_SHIFTS, SHIFTS_RESET, "SHIFTS");
      reg_check(ADDR_SLICE_CONTROL, SLICE_CONTROL_RESET, "SLICE_CONTROL");
      reg_check(ADDR_SEED, SEED_RESET, "SEED");
      check_time("TIME after reset");
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 5; k++) reg_check(counter_address(g, k), 32'h0, $sformatf("counter %0d of group %0d", k, g));
      end
      for (int g = 0; g < 2; g++) begin
        check_slice_registers(g);
        reg_check(slice_address(g, SREG_STATUS), 32'h1, $sformatf("slice %0d STATUS", g));
        reg_check(flow_address(g, 7, 0), 32'h2468_ACE0, $sformatf("group %0d flow 7 low half", g));
        reg_check(flow_address(g, 7, 1), 32'h1357_9BDF, $sformatf("group %0d flow 7 high half", g));
      end

      // unmapped addresses
      $display("[%0.0f ns] unmapped addresses", $realtime);
      foreach (unmapped[i]) begin
        reg_error(0, unmapped[i], "unmapped", duration);
        reg_error(1, unmapped[i], "unmapped", duration);
      end

      // read-only registers ignore writes
      reg_write(ADDR_ID, 32'h0);
      reg_check(ADDR_ID, ID_VALUE, "ID after a write");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDR_STATUS, 32'hC3, "STATUS after a write");
      reg_write(counter_address(1, 2), 32'h1234_5678);
      reg_check(counter_address(1, 2), 32'h0, "counter after a write");
      reg_write(ADDR_TIME, 32'hFF12_3456);
      check_time("TIME after a write of FF123456");

      // writable fields
      $display("[%0.0f ns] register fields", $realtime);
      reg_write(ADDR_UPD_PERIOD, 32'hFFFF_1234);
      reg_check(ADDR_UPD_PERIOD, 32'h0000_1234, "UPD_PERIOD");
      reg_write(ADDR_UPD_PERIOD, 32'h0000_EDCB);
      reg_check(ADDR_UPD_PERIOD, 32'h0000_EDCB, "UPD_PERIOD");
      write_tick_div(32'hABCD_5678);
      reg_check(ADDR_TICK_DIV, 32'h0000_5678, "TICK_DIV");
      write_tick_div(32'hFFFF);
      reg_write(ADDR_TIME, {8'hFF, time_count - 24'd1});
      check_time("TIME after a write of the count less one");
      reg_write(ADDR_CNT_CLEAR, 32'hF);
      reg_check(ADDR_CNT_CLEAR, 32'h0, "CNT_CLEAR");
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFD);
      reg_check(ADDR_CONTROL, 32'h1, "CONTROL");
      broadcast(ADDR_GAINS, 32'hA5C3_3C5A, 0);
      broadcast(ADDR_SHIFTS, 32'hFFFF_FFFF, 0);
      broadcast(ADDR_SLICE_CONTROL, 32'hFFFF_FFFA, 0);
      broadcast(ADDR_SEED, 32'h8000_0001, 0);
      reg_check(ADDR_GAINS, 32'hA5C3_3C5A, "GAINS copy");
      reg_check(ADDR_SHIFTS, SHIFTS_MASK, "SHIFTS copy");
      reg_check(ADDR_SLICE_CONTROL, 32'h2, "SLICE_CONTROL copy");
      reg_check(ADDR_SEED, 32'h8000_0001, "SEED copy");
      for (int g = 0; g < 2; g++) check_slice_registers(g);

      // power up slices 2 and 3 and check the broadcast reached them
      $display("[%0.0f ns] slices 2 and 3 leave isolation", $realtime);
      write_control(32'h0);
      reg_check(ADDR_CONTROL, 32'h0, "CONTROL");
      wait_ready(4'hF);
      reg_check(ADDR_STATUS, 32'h0F, "STATUS with every slice powered");
      for (int g = 0; g < GROUPS; g++) begin
        check_slice_registers(g);
        reg_check(slice_address(g, SREG_STATUS), 32'h1, $sformatf("slice %0d STATUS", g));
        for (int f = 0; f < FLOWS; f += 51) reg_check(pi_address(g, f), PI_SWEPT, $sformatf("group %0d PI word %0d", g, f));
      end

      // PI state is read only
      reg_write(pi_address(2, 9), 32'hFFFF_FFFF);
      reg_check(pi_address(2, 9), PI_SWEPT, "PI word after a write");

      // flow tables of every group, no aliasing between groups
      $display("[%0.0f ns] flow tables", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        for (int f = 0; f < FLOWS; f += 17) write_flow(g, f, {random32(), random32()});
        write_flow(g, 255, {random32(), random32()});
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int f = 0; f < FLOWS; f += 17) begin
          reg_check(flow_address(g, f, 0), flow_entry[g][f][31:0], $sformatf("group %0d flow %0d low half", g, f));
          reg_check(flow_address(g, f, 1), flow_entry[g][f][63:32], $sformatf("group %0d flow %0d high half", g, f));
        end
        reg_check(flow_address(g, 255, 1), flow_entry[g][255][63:32], $sformatf("group %0d flow 255 high half", g));
      end

      // a write to an isolated slice is not performed
      write_control(32'h1);
      for (int g = 2; g < GROUPS; g++) begin
        reg_error(1, flow_address(g, 34, 0), "isolated flow-table write", duration);
        reg_error(1, flow_address(g, 34, 1), "isolated flow-table write", duration);
      end
      reg_check(ADDR_STATUS, 32'hC3, "STATUS with slices 2 and 3 isolated");
      write_control(32'h0);
      for (int g = 2; g < GROUPS; g++) begin
        reg_check(flow_address(g, 34, 0), flow_entry[g][34][31:0], $sformatf("group %0d flow 34 after isolation", g));
        reg_check(flow_address(g, 34, 1), flow_entry[g][34][63:32], $sformatf("group %0d flow 34 after isolation", g));
      end
      wait_ready(4'hF);

      // time base
      $display("[%0.0f ns] time base", $realtime);
      begin
        int divisors [3] = '{4, 0, 37};
        foreach (divisors[i]) begin
          logic [31:0] first;
          logic [31:0] second;
          realtime first_start;
          realtime first_end;
          real low;
          real high;
          int divisor = divisors[i] == 0 ? 1 : divisors[i];
          write_tick_div(divisors[i]);
          wait_cycles(80);
          reg_read(ADDR_TIME, first);
          first_start = apb_started;
          first_end = apb_ended;
          reg_write(ADDR_TIME, random32());
          wait_cycles(200 + random_range(100));
          reg_read(ADDR_TIME, second);
          low  = (apb_started - first_end) / period_ns / divisor - 2.0;
          high = (apb_ended - first_start) / period_ns / divisor + 2.0;
          if (real'(second - first) < low || real'(second - first) > high) begin
            fail($sformatf("TIME advanced %0d ticks at TICK_DIV %0d, expected %0.1f to %0.1f", second - first, divisors[i], low, high));
          end
        end
      end

      // counters and their clear, with traffic that does not depend on time
      $display("[%0.0f ns] counters", $realtime);
      broadcast(ADDR_SLICE_CONTROL, 32'h5, 0);
      broadcast(ADDR_SHIFTS, SHIFTS_RESET & ~32'h0300_0000, 0);
      setup_flows(8);
      desc_gap       = 2;
      desc_percent   = 60;
      report_percent = 50;
      sojourn_limit  = 4000;
      for (int g = 0; g < GROUPS; g++) foreach (traffic_flow[g][n]) begin
        ll_report_ok[g][traffic_flow[g][n]] = 1;
        classic_report_ok[g][traffic_flow[g][n]] = 1;
      end
      set_traffic(MODE_FULL, 0, 0);
      prime_reports(4'hF);
      set_traffic(MODE_FULL, 1, 1);
      wait_cycles(1500);
      drain();
      check_counters();
      reg_write(ADDR_CNT_CLEAR, 32'h2);
      for (int k = 0; k < 5; k++) pin_count[1][k] = 0;
      check_counters();
      traffic_hold = 0;
      wait_cycles(600);
      drain();
      check_counters();
      reg_write(ADDR_CNT_CLEAR, 32'hD);
      for (int g = 0; g < GROUPS; g++) if (g != 1) for (int k = 0; k < 5; k++) pin_count[g][k] = 0;
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Resets during transfers and traffic
    // ---------------------------------------------------------------------------

    // Verdicts due at the first RESET_WINDOW edges after rst_n falls may
    // still come, and no other. ISO_EN and the model take their reset state
    // once the window has passed.
    task automatic core_reset_asserted();
      fall_edge = edge_count;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = expected[g].size() - 1; i >= 0; i--) begin
          if (expected[g][i].due > fall_edge + RESET_WINDOW) expected[g].delete(i);
          else if (expected[g][i].due > fall_edge) expected[g][i].optional = 1;
        end
        directed[g].delete();
        if (group_mode[g] != MODE_OFF) group_mode[g] = MODE_NONE;
      end
      fork core_reset_effect(); join_none
    endtask

    task automatic core_reset_effect();
      longint start = fall_edge;
      wait (edge_count > start + RESET_WINDOW);
      for (int g = 0; g < GROUPS; g++) begin
        if (expected[g].size() != 0) fail($sformatf("bench: group %0d expects verdicts after the reset window", g));
        expected[g].delete();
        held[g] = g >= 2;
      end
      model_core_reset();
    endtask

    // Descriptors at the first three edges after the release can be ignored,
    // and later ones get a plain verdict while the slices sweep.
    task automatic core_reset_released();
      release_edge = edge_count;
      plain_window = 1;
      for (int g = 0; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      wait (edge_count >= release_edge + 3);
      for (int g = 0; g < GROUPS; g++) group_mode[g] = held[g] ? MODE_NONE : MODE_PLAIN;
      wait (edge_count >= release_edge + 480);
      for (int g = 0; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      wait_cycles(LATENCY + 2);
      plain_window = 0;
    endtask

    // configuration for traffic whose verdicts do not depend on time
    task automatic reset_configuration();
      wait (!plain_window);
      write_control(32'h0);
      broadcast(ADDR_SLICE_CONTROL, 32'h5, 0);
      broadcast(ADDR_SHIFTS, (SHIFTS_RESET & ~32'h0300_0000) | (32'(random_range(4)) << 16), 0);
      write_tick_div(32'h1);
      wait_ready(4'hF);
      for (int g = 0; g < GROUPS; g++) model_slice_reset(g);
      set_traffic(MODE_FULL, 1, 1);
    endtask

    task automatic reset_trial(input int trial, input real offset, input bit core, input bit apb);
      logic [31:0] data;
      logic [31:0] value = 32'h0000_FFFF & random32();
      logic [31:0] old_value = upd_period;
      logic [31:0] marker = 32'h0000_0100 + 32'(trial);
      logic [31:0] second_value;
      bit          write_trial = trial % 2 == 0;
      bit          slverr;
      bit          done;
      bit          transfer_over;
      realtime     asserted_at;
      realtime     released_at;
      realtime     reached_by;

      // Replay detector, the last write before the trial. The core reset
      // clears TICK_DIV, so a replayed write of it shows after that reset.
      // presetn leaves the counters running, so a replayed clear shows there.
      // A read before it at random sets the request toggle to either value.
      if (random_range(2) == 1) reg_read(ADDR_ID, data);
      if (core) begin
        write_tick_div(marker);
      end else begin
        drain();
        reg_write(ADDR_CNT_CLEAR, 32'hF);
        for (int g = 0; g < GROUPS; g++) for (int k = 0; k < 5; k++) pin_count[g][k] = 0;
        traffic_hold = 0;
      end
      wait_pclk(15);
      if (value == old_value) value = value ^ 32'h1;

      transfer_over = 0;
      fork
        begin
          apb_transfer(write_trial, ADDR_UPD_PERIOD, value, data, slverr, done);
          transfer_over = 1;
        end
        begin
          #(offset);
          if (core) set_rst_n(1'b0);
          asserted_at = $realtime;
          if (apb) begin
            presetn   = 1'b0;
            psel      = 1'b0;
            penable   = 1'b0;
            apb_abort = 1'b1;
          end
          if (core) core_reset_asserted();
          #(RESET_LENGTH);
          if (core) set_rst_n(1'b1);
          presetn = 1'b1;
          released_at = $realtime;
          if (core) fork core_reset_released(); join_none
          wait (transfer_over);
        end
      join

      // outcome of the transfer under reset
      // With rst_n alone, a transfer still open when the core reset reaches
      // the APB half ends with pslverr and read data 0. That happens at most
      // 3 clk and 3 pclk cycles after rst_n falls, and a transfer that ends
      // before can complete normally.
      reached_by = asserted_at + 3.0 * period_ns + 3.0 * PCLK_PERIOD;
      if (done && apb_ended >= asserted_at) begin
        if (apb) fail($sformatf("trial %0d: transfer completed after presetn was asserted", trial));
        else if (slverr && data !== 32'h0) begin
          fail($sformatf("trial %0d: transfer under rst_n ended with pslverr and prdata %h", trial, data));
        end else if (!slverr && apb_ended + 2.0 > reached_by) begin
          fail($sformatf("trial %0d: transfer open %0.1f ns after rst_n fell ended without pslverr (started %0.1f ns, rst_n at %0.1f ns)",
                         trial, apb_ended + 2.0 - asserted_at, apb_started, asserted_at));
        end else if (!slverr && !write_trial && data !== old_value) begin
          fail($sformatf("trial %0d: UPD_PERIOD read %h as rst_n fell, expected %h", trial, data, old_value));
        end
      end else if (done) begin
        if (slverr) fail($sformatf("trial %0d: transfer before the reset ended with pslverr", trial));
        else if (!write_trial && data !== old_value) fail($sformatf("trial %0d: UPD_PERIOD read %h before the reset, expected %h", trial, data, old_value));
      end else if (!apb) begin
        fail($sformatf("trial %0d: transfer under rst_n did not end", trial));
      end

      // first access after the reset, then retries until it completes
      second_value = 32'h0000_FFFF & ~value;
      begin
        bit first = 1;
        bit ok = 0;
        bit first_write = !write_trial;
        logic [31:0] expect_period;

        // An access that starts 4 clk and 2 pclk cycles after the reset ends
        // completes normally.
        realtime settle = 4.0 * period_ns + 2.0 * PCLK_PERIOD;
        if (core) expect_period = UPD_PERIOD_RESET;
        else if (write_trial && done && apb_ended < asserted_at) expect_period = value;
        else expect_period = 32'hFFFF_FFFF;
        for (int attempt = 0; attempt < 12 && !ok; attempt++) begin
          realtime start = $realtime;
          bit late = start >= released_at + settle;
          if (first && first_write) begin
            apb_transfer(1'b1, ADDR_UPD_PERIOD, second_value, data, slverr, done);
            if (!done) fail($sformatf("trial %0d: first write after the reset did not complete", trial));
            else if (slverr && data !== 32'h0) fail($sformatf("trial %0d: failed write returned prdata %h", trial, data));
            else if (!slverr) expect_period = second_value;
            first = 0;
            ok = !slverr;
          end else begin
            apb_transfer(1'b0, ADDR_ID, 32'h0, data, slverr, done);
            if (!done) fail($sformatf("trial %0d: read after the reset did not complete", trial));
            else if (slverr && data !== 32'h0) fail($sformatf("trial %0d: failed read returned prdata %h", trial, data));
            else if (!slverr && data !== ID_VALUE) fail($sformatf("trial %0d: first read after the reset returned %h, not ID", trial, data));
            ok = done && !slverr;
          end
          if (slverr && late) fail($sformatf("trial %0d: pslverr on an access %0.1f ns after the reset ended", trial, start - released_at));
        end
        if (!ok) fail($sformatf("trial %0d: no access completed after the reset", trial));

        // no access replayed
        reg_read(ADDR_UPD_PERIOD, data);
        if (expect_period != 32'hFFFF_FFFF && data !== expect_period) begin
          fail($sformatf("trial %0d: UPD_PERIOD reads %h after the reset, expected %h", trial, data, expect_period));
        end else if (expect_period == 32'hFFFF_FFFF && data !== old_value && !(write_trial && data === value)) begin
          fail($sformatf("trial %0d: UPD_PERIOD reads %h after presetn, expected %h or %h", trial, data, old_value, value));
        end
        upd_period = data;
        if (core) begin
          reg_check(ADDR_TICK_DIV, TICK_DIV_RESET,
                    $sformatf("trial %0d: TICK_DIV after the core reset (a replayed write leaves %h)", trial, marker));
          check_time($sformatf("trial %0d: TIME after the core reset", trial));
        end else begin
          check_time($sformatf("trial %0d: TIME after presetn", trial));
          drain();
          check_counters($sformatf("trial %0d, a replayed clear would show: ", trial));
          traffic_hold = 0;
        end
      end
      if (core) reset_configuration();
    endtask

    task automatic run_resets(input bit core, input bit apb);
      realtime span;
      int trials;
      bring_up();
      wait_ready(4'h3);
      power_up_all();
      setup_flows(12);
      for (int g = 0; g < GROUPS; g++) foreach (traffic_flow[g][n]) begin
        ll_report_ok[g][traffic_flow[g][n]] = 1;
        classic_report_ok[g][traffic_flow[g][n]] = 1;
      end
      desc_gap       = 2;
      desc_percent   = 70;
      report_percent = 60;
      sojourn_limit  = 4000;
      reset_configuration();

      // the span of one transfer sets the sweep of reset offsets
      reg_read(ADDR_UPD_PERIOD, upd_period);
      span   = apb_ended - apb_started + 2.0 * PCLK_PERIOD;
      trials = int'(span / period_ns) + 2;
      $display("[%0.0f ns] %0d reset trials over %0.1f ns, %s%s", $realtime, trials, span,
               core ? "rst_n" : "", apb ? (core ? " and presetn" : "presetn") : "");
      for (int trial = 0; trial < trials; trial++) begin
        real offset = 0.5 + real'(trial) * period_ns + real'(random_range(3000)) / 1000.0;
        reset_trial(trial, offset, core, apb);
        if (trial % 4 == 3) $display("[%0.0f ns] %0d trials done, %0d verdicts checked", $realtime, trial + 1, verdicts_total);
      end

      // accesses during a long core reset
      if (core) begin
        realtime duration;
        $display("[%0.0f ns] accesses while rst_n is held", $realtime);
        drain();
        set_rst_n(1'b0);
        core_reset_asserted();
        #(3.0 * period_ns + 3.0 * PCLK_PERIOD);
        reg_error(0, ADDR_ID, "read during rst_n", duration);
        reg_error(1, ADDR_UPD_PERIOD, "write during rst_n", duration);
        reg_error(0, flow_address(0, 3, 0), "flow-table read during rst_n", duration);
        #(real'(random_range(20000)) / 1000.0);
        set_rst_n(1'b1);
        fork core_reset_released(); join_none
        wait_pclk(5);
        reg_check(ADDR_UPD_PERIOD, UPD_PERIOD_RESET, "UPD_PERIOD after the long reset");
        reset_configuration();
      end
      wait_cycles(300);
      drain();
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Power-down and power-up of slices 2 and 3
    // ---------------------------------------------------------------------------

    task automatic run_power();
      logic [31:0] data;
      realtime duration;
      realtime normal;
      longint start_edge;
      longint end_edge;
      bring_up();
      wait_ready(4'h3);
      power_up_all();
      setup_flows(16);
      for (int g = 0; g < GROUPS; g++) foreach (traffic_flow[g][n]) begin
        ll_report_ok[g][traffic_flow[g][n]] = 1;
        classic_report_ok[g][traffic_flow[g][n]] = 1;
      end
      desc_gap       = 2;
      desc_percent   = 80;
      report_percent = 70;
      sojourn_limit  = 3000;
      set_traffic(MODE_FULL, 0, 0);
      prime_reports(4'hF);
      set_traffic(MODE_FULL, 1, 1);
      wait_cycles(800);

      // power-down of slices 2 and 3
      $display("[%0.0f ns] isolating slices 2 and 3 while groups 0 and 1 carry traffic", $realtime);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      wait_cycles(LATENCY + 4);
      write_control(32'h1);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_NONE;
      reg_check(ADDR_STATUS, 32'hC3, "STATUS with slices 2 and 3 held");
      reg_read(ADDR_ID, data);
      normal = apb_ended - apb_started;
      for (int g = 2; g < GROUPS; g++) check_isolated(g, normal);
      wait_cycles(300);

      // broadcast writes while isolated
      $display("[%0.0f ns] broadcast writes with slices 2 and 3 isolated", $realtime);
      broadcast(ADDR_GAINS, random32(), 0);
      broadcast(ADDR_SHIFTS, (random32() & SHIFTS_MASK & ~32'h1F00) | 32'h0F00, 1);
      broadcast(ADDR_SLICE_CONTROL, 32'h2 | (random32() & 32'h5), 1);
      broadcast(ADDR_SEED, random32(), 1);
      for (int g = 0; g < 2; g++) check_slice_registers(g);
      for (int g = 2; g < GROUPS; g++) reg_error(0, slice_address(g, SREG_SEED), "isolated slice SEED", duration);
      wait_cycles(300);

      // power-up and sweep
      $display("[%0.0f ns] releasing slices 2 and 3", $realtime);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      start_edge = edge_count;
      write_control(32'h0);
      end_edge = edge_count;
      wait_cycles(16);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_PLAIN;
      wait (edge_count >= start_edge + 470);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      begin
        bit ready = 0;
        for (int i = 0; i < 200 && !ready; i++) begin
          reg_read(ADDR_STATUS, data);
          ready = data[3:0] == 4'hF;
        end
        if (!ready) fail("slices 2 and 3 never became ready");
        $display("[%0.0f ns] slices 2 and 3 ready %0d cycles after the release", $realtime, edge_count - end_edge);
      end
      reg_check(ADDR_STATUS, 32'h0F, "STATUS after power-up");
      for (int g = 0; g < GROUPS; g++) check_slice_registers(g);
      prime_reports(4'hC);
      wait_cycles(1500);

      // second cycle with all four groups running
      $display("[%0.0f ns] second power cycle", $realtime);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      wait_cycles(LATENCY + 4);
      write_control(32'h1);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_NONE;
      wait_cycles(400);
      for (int g = 2; g < GROUPS; g++) group_mode[g] = MODE_OFF;
      write_control(32'h0);
      wait_cycles(600);
      wait_ready(4'hF);
      prime_reports(4'hC);
      wait_cycles(400);
      write_time("second power cycle");
      wait_cycles(400);
      drain();
      check_time("TIME after the power cycles");
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // PI updates with changing gains
    // ---------------------------------------------------------------------------

    function automatic void add_setting(int group, longint start_edge, longint sure_edge);
      setting_t item;
      item.start_edge = start_edge;
      item.sure_edge  = sure_edge;
      item.gains      = copy_gains;
      item.shifts     = copy_shifts;
      setting[group].push_back(item);
    endfunction

    // Check one poll of a watched PI word. An update lies between the previous
    // poll and this one, and may use any setting in force in that interval.
    task automatic poll_watch(input int index);
      watch_t      item = watch[index];
      logic [31:0] data;
      longint      low;
      longint      high;
      int          g = item.group;
      int          f = item.flow;
      reg_read(pi_address(g, f), data);
      low  = item.last_poll - 10;
      high = edge_count;
      if (data !== item.word) begin
        bit matched = 0;
        bit strict = 1;
        for (int s = 0; s < setting[g].size() && !matched; s++) begin
          longint valid_until = (s + 1 < setting[g].size()) ? setting[g][s + 1].sure_edge : 64'h7FFF_FFFF_FFFF;
          if (setting[g][s].start_edge <= high && valid_until > low) begin
            logic [31:0] next = pi_next(item.word, flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
                                        reported_l[g][f], setting[g][s].gains, setting[g][s].shifts);
            if (next === data) begin
              matched = 1;
              strict = s == setting[g].size() - 1 && low > setting[g][s].sure_edge;
            end
          end
        end
        if (!matched) begin
          fail($sformatf("group %0d flow %0d PI word went from %h to %h, expected %h", g, f, item.word, data,
                         pi_next(item.word, flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f], reported_l[g][f],
                                 setting[g][setting[g].size() - 1].gains, setting[g][setting[g].size() - 1].shifts)));
        end
        if (item.changes != 0) begin
          longint shortest = low - item.last_high;
          longint longest  = high - item.last_low;
          if (shortest > WALK_CYCLES + 16 || longest < WALK_CYCLES - 16) begin
            fail($sformatf("group %0d flow %0d updated after %0d to %0d cycles, expected %0d", g, f, shortest, longest, WALK_CYCLES));
          end
        end
        if (pi_prob(data) < pi_prob(item.word)) item.fell = 1;
        item.word = data;
        item.changes++;
        if (strict) item.strict_changes++;
        item.last_low  = low;
        item.last_high = high;
        reported_c[g][f] = 0;
        reported_l[g][f] = 0;
        pi_word[g][f]    = data;
      end
      item.last_poll = edge_count;
      watch[index] = item;
    endtask

    task automatic poll_until(input int strict_changes, input string phase);
      bit done = 0;
      int rounds = 0;
      while (!done) begin
        done = 1;
        foreach (watch[i]) begin
          poll_watch(i);
          if (watch[i].strict_changes < strict_changes) done = 0;
        end
        rounds++;
        if (rounds % 40 == 0) $display("[%0.0f ns] %s: %0d polls of the PI state window", $realtime, phase, rounds);
        if (rounds > 2000) begin
          fail($sformatf("%s: watched flows never updated", phase));
          return;
        end
      end
      begin
        int updates = 0;
        foreach (watch[i]) updates += watch[i].changes;
        $display("[%0.0f ns] %s: %0d updates of %0d watched flows match the update rule so far",
                 $realtime, phase, updates, watch.size());
      end
      for (int i = 0; i < watch.size(); i++) watch[i].strict_changes = 0;
    endtask

    task automatic run_gains();
      longint start_edge;
      bring_up();
      wait_ready(4'h3);
      power_up_all();
      broadcast(ADDR_SHIFTS, SHIFTS_RESET & ~32'h0300_0000, 0);
      setup_flows(12);
      for (int g = 0; g < GROUPS; g++) foreach (traffic_flow[g][n]) ll_report_ok[g][traffic_flow[g][n]] = 1;
      set_traffic(MODE_FULL, 0, 0);

      // watched flows get one classic report each and carry no descriptors
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) begin
          watch_t item;
          int     flow  = 64 * i + random_range(64);
          bit     taken = 1;
          while (taken) begin
            taken = 0;
            foreach (traffic_flow[g][n]) if (traffic_flow[g][n] == flow) taken = 1;
            if (taken) flow = (flow + 1) % FLOWS;
          end
          write_flow(g, flow, {random32(), 16'(random_range(3000))});
          schedule(g, edge_count + 8, 1, 0, {96'd0, make_report(flow, 0, 20000 + random_range(40000))});
          item.group          = g;
          item.flow           = flow;
          item.word           = PI_SWEPT;
          item.last_poll      = edge_count;
          item.last_low       = 0;
          item.last_high      = 0;
          item.changes        = 0;
          item.strict_changes = 0;
          item.fell           = 0;
          watch.push_back(item);
          wait_cycles(12);
        end
      end
      wait_directed();

      // first walk with the reset gains
      desc_gap       = 2;
      desc_percent   = 60;
      report_percent = 50;
      sojourn_limit  = 3000;
      reg_write(ADDR_UPD_PERIOD, 32'd20);
      write_control(32'h2);
      for (int g = 0; g < GROUPS; g++) add_setting(g, 0, 0);
      set_traffic(MODE_FULL, 1, 1);
      $display("[%0.0f ns] PI updates every 64 cycles with the reset gains", $realtime);
      poll_until(1, "reset gains");

      // new gains in mid-traffic
      $display("[%0.0f ns] changing the gains in mid-traffic", $realtime);
      start_edge = edge_count;
      broadcast(ADDR_GAINS, {16'(20000 + random_range(20000)), 16'(20000 + random_range(40000))}, 0);
      for (int g = 0; g < GROUPS; g++) add_setting(g, start_edge, edge_count - 40 + 32);
      reg_check(ADDR_GAINS, copy_gains, "GAINS copy");
      for (int g = 0; g < GROUPS; g++) begin
        reg_check(slice_address(g, SREG_GAINS), copy_gains, $sformatf("slice %0d GAINS", g));
      end
      broadcast(ADDR_SHIFTS, (copy_shifts & ~32'h1F) | 32'(36 - PROB_W), 0);
      for (int g = 0; g < GROUPS; g++) add_setting(g, start_edge, edge_count - 40 + 32);
      wait_cycles(1000);
      write_time("new gains");
      wait_cycles(1000);

      // idle classic queues, p' must fall
      $display("[%0.0f ns] stopping traffic, idle classic queues from now on", $realtime);
      drain();
      start_edge = edge_count;
      broadcast(ADDR_SHIFTS, (copy_shifts & ~32'h0300_0000) | 32'h0100_0000, 0);
      for (int g = 0; g < GROUPS; g++) begin
        add_setting(g, start_edge, edge_count - 40 + 32);
        check_slice_registers(g);
      end
      poll_until(1, "idle queues");
      foreach (watch[i]) begin
        if (!watch[i].fell && pi_prob(watch[i].word) != 0) begin
          fail($sformatf("p' of group %0d flow %0d did not fall once its classic queue was idle", watch[i].group, watch[i].flow));
        end
      end
      write_control(32'h0);
      wait_cycles(40);
      check_time("TIME after the gain changes");
      check_counters();
      broadcast_walks();
    endtask

    // ---------------------------------------------------------------------------
    // Broadcast writes and slice resets against the PI walk
    // ---------------------------------------------------------------------------

    function automatic bit is_traffic_flow(int group, int flow);
      foreach (traffic_flow[group][n]) if (traffic_flow[group][n] == flow) return 1;
      return 0;
    endfunction

    function automatic void show_walk(input string phase, input bit stale_given);
      $display("[%0.0f ns] %s: %0d PI words match no update", $realtime, phase, walk_wrong);
      if (walk_either != 0) $display("[%0.0f ns] %s: %0d PI words differ between the settings on either side of a write",
                                     $realtime, phase, walk_either);
      if (stale_given) $display("[%0.0f ns] %s: %0d PI words differ from an update with the stale setting",
                                $realtime, phase, walk_stale);
      if (walk_wrong != 0) fail($sformatf("%s: %0d PI words match no update", phase, walk_wrong));
    endfunction

    function automatic void show_writes();
      $display("[%0.0f ns] %0d writes of GAINS during the walk", $realtime, walk_writes);
    endfunction

    // one setting for the update of every flow
    function automatic void walk_setting(input logic [31:0] gains, input logic [31:0] shifts);
      for (int f = 0; f < FLOWS; f++) begin
        walk_gains[0][f]  = gains;
        walk_gains[1][f]  = gains;
        walk_shifts[0][f] = shifts;
        walk_shifts[1][f] = shifts;
      end
    endfunction

    // One classic report for every flow of the groups. With traffic_idle the
    // traffic flows report a delay of 0, which takes their p' back to 0 and keeps
    // it there in later walks, so their verdicts do not depend on the walks.
    task automatic walk_reports(input logic [3:0] groups, input int delay_base, input int delay_span,
                                input bit traffic_idle);
      set_traffic(MODE_FULL, 0, 0);
      for (int g = 0; g < GROUPS; g++) begin
        longint base = edge_count + 8;
        if (!groups[g]) continue;
        for (int f = 0; f < FLOWS; f++) begin
          int delay = delay_base + random_range(delay_span);
          if (traffic_idle && is_traffic_flow(g, f)) delay = 0;
          schedule(g, base + 2 * f, 1, 0, {96'd0, make_report(f, 0, delay)});
        end
      end
      wait_directed();
    endtask

    // Start the sequencer at UPD_PERIOD 64, the first update of flow 0 at first_fire.
    task automatic start_walk();
      reg_write(ADDR_UPD_PERIOD, 32'd64);
      upd_period = 32'd64;
      write_control(top_control | 32'h2);
      first_fire = edges_at(apb_setup + PCLK_PERIOD) + FIRE_LEAD + 64;
    endtask

    task automatic stop_walk();
      write_control(top_control & ~32'h2);
      wait_cycles(40);
    endtask

    task automatic wait_edge(input longint target);
      while (edge_count < target) @(negedge clk);
    endtask

    // Read every PI word of the groups after a walk that updated each flow once,
    // with the setting before or after the write nearest to its update. The
    // stale setting, when given, is one that no update may use.
    task automatic check_walk_settings(input logic [3:0] groups, input string phase, input bit stale_given,
                                       input logic [31:0] stale_gains, input logic [31:0] stale_shifts);
      walk_wrong  = 0;
      walk_either = 0;
      walk_stale  = 0;
      for (int i = 0; i < GROUPS * FLOWS; i++) begin
        int g = i / FLOWS;
        int f = i % FLOWS;
        if (groups[g]) begin
          logic [31:0] data;
          logic [31:0] expect_old   = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
                                              reported_l[g][f], walk_gains[0][f], walk_shifts[0][f]);
          logic [31:0] expect_new   = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
                                              reported_l[g][f], walk_gains[1][f], walk_shifts[1][f]);
          logic [31:0] expect_stale = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
                                              reported_l[g][f], stale_gains, stale_shifts);
          reg_read(pi_address(g, f), data);
          if (expect_old !== expect_new) walk_either++;
          if (stale_given && expect_stale !== expect_old && expect_stale !== expect_new) walk_stale++;
          if (data !== expect_old && data !== expect_new) begin
            walk_wrong++;
            if (walk_wrong <= 6) begin
              $display("[%0.0f ns] %s: PI word of group %0d flow %0d is %h, expected %h or %h from %h", $realtime,
                       phase, g, f, data, expect_old, expect_new, pi_word[g][f]);
            end
          end
          pi_word[g][f]    = data;
          reported_c[g][f] = 0;
          reported_l[g][f] = 0;
        end
      end
      show_walk(phase, stale_given);
    endtask

    // Take the PI words of the groups as they are, after a walk that cleared every report flag.
    task automatic reload_pi(input logic [3:0] groups);
      for (int i = 0; i < GROUPS * FLOWS; i++) begin
        int g = i / FLOWS;
        int f = i % FLOWS;
        if (groups[g]) begin
          logic [31:0] data;
          reg_read(pi_address(g, f), data);
          pi_word[g][f]    = data;
          reported_c[g][f] = 0;
          reported_l[g][f] = 0;
        end
      end
    endtask

    // After a slice reset, one classic report for every flow but the traffic
    // flows, 32 cycles ahead of its first update that comes at least 48 cycles
    // after the edge when every slice was seen ready, then stop the walk after
    // one more round. Updates between the sweep and the report leave the swept
    // word as it is.
    task automatic walk_after_ready(input logic [3:0] groups, input longint ready_edge);
      longint first_turn = (ready_edge + 48 - first_fire + 63) / 64;
      if (first_turn < 0) first_turn = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (!groups[g]) continue;
        group_mode[g] = MODE_FULL;
        for (longint k = first_turn; k < first_turn + FLOWS; k++) begin
          int flow = int'(k % FLOWS);
          if (is_traffic_flow(g, flow)) continue;
          schedule(g, first_fire + 64 * k - 32, 1, 0, {96'd0, make_report(flow, 0, 20000 + random_range(40000))});
        end
      end
      wait_edge(first_fire + 64 * (first_turn + FLOWS - 1) + 24);
      stop_walk();
      wait_directed();
    endtask

    // Release 1.1 dropped the update of the flow whose turn came in the cycle
    // after a broadcast write reached the top. GAINS is rewritten with its own
    // value for a whole walk, so every update must still happen.
    task automatic gains_rewrite_walk();
      $display("[%0.0f ns] GAINS rewritten with its own value through a PI walk, slices 2 and 3 held", $realtime);
      write_control(32'h1);
      broadcast(ADDR_GAINS, GAINS_RESET, 0);
      broadcast(ADDR_SHIFTS, SHIFTS_RESET & ~32'h0300_0000, 0);
      walk_reports(4'h3, 60000, 1, 0);
      walk_setting(copy_gains, copy_shifts);
      walk_writes = 0;
      start_walk();
      while (edge_count < first_fire + 64 * (FLOWS - 1) + 24) begin
        reg_write(ADDR_GAINS, copy_gains);
        walk_writes++;
      end
      stop_walk();
      show_writes();
      check_walk_settings(4'h3, "GAINS rewrite walk", 0, '0, '0);
    endtask

    // Each update meets a write of one broadcast register. The write timing
    // sweeps 22 cycles across the update, in three passes for each register,
    // which start the transfers at different phases of pclk against clk.
    task automatic broadcast_sweep_walk();
      logic [31:0] gains_pair  [2] = '{{16'd56295, 16'd2815}, {16'd9000, 16'd30000}};
      logic [31:0] shifts_pair [2];
      logic [31:0] gains;
      logic [31:0] shifts;
      $display("[%0.0f ns] a broadcast write across every PI update, all four groups", $realtime);
      write_control(32'h0);
      wait_ready(4'hF);
      shifts_pair[0] = (SHIFTS_RESET & ~32'h0300_001F) | 32'd24;
      shifts_pair[1] = (SHIFTS_RESET & ~32'h0300_001F) | 32'd23;
      broadcast(ADDR_GAINS, gains_pair[0], 0);
      broadcast(ADDR_SHIFTS, shifts_pair[0], 0);
      walk_reports(4'hF, 61000, 4000, 1);

      // the writes and the settings on either side of each
      gains  = copy_gains;
      shifts = copy_shifts;
      for (int k = 0; k < FLOWS; k++) begin
        walk_gains[0][k]  = gains;
        walk_shifts[0][k] = shifts;
        case (k / 64)
          0: begin
            sweep_address[k] = ADDR_GAINS;
            sweep_value[k]   = gains_pair[(k + 1) % 2];
            gains            = sweep_value[k];
          end
          1: begin
            sweep_address[k] = ADDR_SHIFTS;
            sweep_value[k]   = shifts_pair[(k + 1) % 2];
            shifts           = sweep_value[k];
          end
          2: begin
            sweep_address[k] = ADDR_SLICE_CONTROL;
            sweep_value[k]   = (k % 2 == 0) ? 32'h5 : 32'h7;
          end
          default: begin
            sweep_address[k] = ADDR_SEED;
            sweep_value[k]   = random32();
          end
        endcase
        walk_gains[1][k]  = gains;
        walk_shifts[1][k] = shifts;
      end

      start_walk();
      for (int k = 0; k < FLOWS; k++) begin
        int offset = (k % 64) % 22 - 11;
        wait_edge(first_fire + 64 * k + offset - WRITE_LEAD);
        reg_write(sweep_address[k], sweep_value[k]);
        case (sweep_address[k])
          ADDR_GAINS:         copy_gains   = sweep_value[k];
          ADDR_SHIFTS:        copy_shifts  = sweep_value[k];
          ADDR_SLICE_CONTROL: copy_control = sweep_value[k];
          default:            copy_seed    = sweep_value[k];
        endcase
      end
      wait_edge(first_fire + 64 * (FLOWS - 1) + 24);
      stop_walk();
      for (int g = 0; g < GROUPS; g++) begin
        slice_gains[g]   = copy_gains;
        slice_shifts[g]  = copy_shifts;
        slice_control[g] = copy_control;
        rng[g]           = seed_state(copy_seed);
      end
      check_walk_settings(4'hF, "broadcast sweep walk", 0, '0, '0);
    endtask

    // Slices 2 and 3 leave isolation in mid-traffic while the walk runs, with
    // GAINS and SHIFTS away from their reset values. Their updates after the
    // sweep must use the written values.
    task automatic isolation_walk();
      logic [31:0] gains  = {16'd60000, 16'd30000};
      logic [31:0] shifts = (SHIFTS_RESET & ~32'h0300_001F) | 32'd24;
      longint ready_edge;
      $display("[%0.0f ns] slices 2 and 3 released in mid-traffic during a PI walk", $realtime);

      write_control(32'h1);
      broadcast(ADDR_GAINS, gains, 0);
      broadcast(ADDR_SHIFTS, shifts, 0);
      start_walk();
      desc_gap       = 2;
      desc_percent   = 60;
      report_percent = 50;
      set_traffic(MODE_FULL, 1, 1);
      wait_cycles(1000);
      for (int g = 2; g < GROUPS; g++) begin
        group_mode[g]     = MODE_OFF;
        random_descs[g]   = 0;
        random_reports[g] = 0;
      end
      write_control(32'h2);
      wait_ready(4'hF);
      ready_edge = edge_count;
      walk_after_ready(4'hC, ready_edge);
      drain();
      walk_setting(gains, shifts);
      check_walk_settings(4'hC, "walk after the release of slices 2 and 3", 1, GAINS_RESET, SHIFTS_RESET);
      check_time("TIME after the release of slices 2 and 3");
    endtask

    // A core reset of the minimum length in mid-traffic during a walk, then new
    // values of GAINS and SHIFTS and a walk started while every slice sweeps.
    task automatic core_reset_walk();
      logic [31:0] gains  = {16'd40000, 16'd12000};
      logic [31:0] shifts = (SHIFTS_RESET & ~32'h0300_001F) | 32'd23;
      longint ready_edge;
      $display("[%0.0f ns] core reset of %0.1f ns in mid-traffic during a PI walk", $realtime, RESET_LENGTH);
      start_walk();
      set_traffic(MODE_FULL, 1, 1);
      wait_cycles(600);
      #(0.5 + real'(random_range(int'(period_ns * 1000.0) - 1000)) / 1000.0);
      set_rst_n(1'b0);
      core_reset_asserted();
      #(RESET_LENGTH);
      set_rst_n(1'b1);
      traffic_hold = 1;
      fork core_reset_released(); join_none
      wait_pclk(5);
      broadcast(ADDR_GAINS, gains, 0);
      broadcast(ADDR_SHIFTS, shifts, 0);
      start_walk();
      write_control(32'h2);
      wait_ready(4'hF);
      ready_edge = edge_count;
      wait (!plain_window);
      walk_after_ready(4'hF, ready_edge);
      walk_setting(gains, shifts);
      check_walk_settings(4'hF, "walk after a core reset", 1, GAINS_RESET, SHIFTS_RESET);
    endtask

    // The earlier traffic leaves report flags that the model does not follow, so
    // a walk without reports clears them before the PI words are taken.
    task automatic broadcast_walks();
      for (int g = 0; g < GROUPS; g++) begin
        for (int f = 0; f < FLOWS; f++) begin
          if (!is_traffic_flow(g, f)) write_flow(g, f, {random32(), 16'(random_range(20000))});
        end
      end
      pi_walk();
      reload_pi(4'hF);
      gains_rewrite_walk();
      broadcast_sweep_walk();
      isolation_walk();
      core_reset_walk();
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Report merging, overruns and the bucket scrubber
    // ---------------------------------------------------------------------------

    function automatic void schedule(int group, longint sample_edge, bit report, bit discard, input logic [127:0] data);
      item_t item;
      int    position = directed[group].size();
      item.sample_edge = sample_edge;
      item.report  = report;
      item.discard = discard;
      item.data    = data;
      while (position > 0 && directed[group][position - 1].sample_edge > sample_edge) position--;
      directed[group].insert(position, item);
    endfunction

    // A report and a low-latency descriptor of one flow in every phase. The
    // ramp is 0 below 1000 ticks and full scale above, so the mark bit shows
    // which delay the descriptor read.
    task automatic run_alignment();
      for (int g = 0; g < GROUPS; g++) begin
        int     flow = special_flow[g][0];
        longint base = edge_count + 20;
        write_flow(g, flow, {16'hFFFF, 16'd1000, 16'hFFFF, 16'd100});
        base = edge_count + 20;
        for (int swap = 0; swap < 2; swap++) begin
          for (int queue = 0; queue < 2; queue++) begin
            for (int phase = -3; phase <= 3; phase++) begin
              int stored = (swap == 1) ? 5000 : 0;
              int fresh  = (swap == 1) ? 0 : 5000;
              logic [127:0] descriptor = make_descriptor(g, flow);
              descriptor[15:5] = 11'd64;
              descriptor[4:3]  = 2'b01;
              schedule(g, base, 1, 0, {96'd0, make_report(flow, 1, stored)});
              schedule(g, base + 8, 1, 0, {96'd0, make_report(flow, queue == 1, fresh)});
              schedule(g, base + 8 + phase, 0, 0, descriptor);
              base += 16;
            end
          end
        end
      end
      wait_directed();
    endtask

    task automatic run_overrun();
      for (int g = 0; g < GROUPS; g++) begin
        longint base = edge_count + 20;
        int flow = special_flow[g][1];
        schedule(g, base, 0, 0, make_descriptor(g, flow));
        schedule(g, base + 1, 0, 1, make_descriptor(g, flow));
        schedule(g, base + 3, 0, 0, make_descriptor(g, flow));
        schedule(g, base + 10, 1, 0, {96'd0, make_report(flow, 1, random_range(3000))});
        schedule(g, base + 11, 1, 1, {96'd0, make_report(flow, 1, random_range(3000))});
        schedule(g, base + 14, 0, 0, make_descriptor(g, flow));
      end
      wait_directed();
      for (int g = 0; g < GROUPS; g++) begin
        reg_check(slice_address(g, SREG_STATUS), 32'h7, $sformatf("slice %0d STATUS after overruns", g));
        reg_write(slice_address(g, SREG_STATUS), 32'h2);
        reg_check(slice_address(g, SREG_STATUS), 32'h5, $sformatf("slice %0d STATUS after clearing bit 1", g));
        reg_write(slice_address(g, SREG_STATUS), 32'hFFFF_FFFD);
        reg_check(slice_address(g, SREG_STATUS), 32'h1, $sformatf("slice %0d STATUS after clearing bit 2", g));
      end
    endtask

    // Buckets charged within one tick lapse together at a known edge. Probes
    // at consecutive edges around it are redirected while their bucket is
    // live and not after, which fixes the edge at which the slice takes
    // time_now to the cycle. The threshold equals the charge, so a probe is
    // redirected exactly when it finds its bucket live.
    task automatic lapse_edges();
      logic [127:0] tuple [GROUPS][4];
      logic [23:0]  expiry;
      longint       lapse;
      $display("[%0.0f ns] probes on both sides of the edge at which charged buckets lapse", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        int  flow = special_flow[g][3];
        bit  taken [BUCKETS];
        for (int b = 0; b < BUCKETS; b++) taken[b] = 0;
        write_flow(g, flow, {16'hFFFF, 16'd0, 16'(LAPSE_CHARGE), 16'd100});
        schedule(g, edge_count + 8, 1, 0, {96'd0, make_report(flow, 1, 1000)});
        for (int i = 0; i < 4; i++) begin
          do begin
            tuple[g][i] = {random32(), random32(), random32(), 8'(random32()), 8'(flow), 11'd10, 2'b01, 3'b000};
          end while (taken[bucket_index(tuple[g][i])]);
          taken[bucket_index(tuple[g][i])] = 1;
        end
      end
      wait_directed();

      // charge every bucket within one tick
      wait (prescale_count == 16'd0);
      @(negedge clk);
      expiry = time_after(edge_count + 8 + NOW_EDGE) + 24'(LAPSE_CHARGE);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) schedule(g, edge_count + 8 + 2 * i, 0, 0, tuple[g][i]);
      end
      wait_directed();

      // the first edge with the count at the expiry, and probes around it
      lapse = edge_count;
      while (time_after(lapse) != expiry) lapse++;
      count_redirects  = 1;
      redirect_seen    = 0;
      redirect_checked = 0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) schedule(g, lapse - NOW_EDGE - 4 + g % 2 + 2 * i, 0, 0, tuple[g][i]);
      end
      wait_directed();
      count_redirects = 0;
      if (redirect_seen != GROUPS * 2 || redirect_checked != GROUPS * 4) begin
        fail($sformatf("%0d of %0d probes around the lapse redirected, expected %0d", redirect_seen, redirect_checked, GROUPS * 2));
      end
    endtask

    task automatic run_scrub();
      logic [127:0] probe [GROUPS];
      longint charged_edge;
      bring_up();
      wait_ready(4'h3);
      power_up_all();
      setup_flows(11);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) special_flow[g][i] = traffic_flow[g].pop_front();
        foreach (traffic_flow[g][n]) begin
          ll_report_ok[g][traffic_flow[g][n]] = 1;
          classic_report_ok[g][traffic_flow[g][n]] = 1;
        end
      end

      set_traffic(MODE_FULL, 0, 0);
      prime_reports(4'hF);
      lapse_edges();

      // one tick a cycle, so that charged buckets lapse within the run
      write_tick_div(32'h1);

      // charge one bucket per group about 48,000 ticks ahead
      $display("[%0.0f ns] charging one bucket per group", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        int flow = special_flow[g][2];
        longint base = edge_count + 20;
        write_flow(g, flow, {16'hFFFF, 16'd0, 16'd5000, 16'd100});
        base = edge_count + 20;
        schedule(g, base, 1, 0, {96'd0, make_report(flow, 1, 1000)});
        probe[g] = make_descriptor(g, flow);
        probe[g][15:5] = 11'd2000;
        probe[g][4:3]  = 2'b01;
        for (int i = 0; i < 12; i++) schedule(g, base + 4 + 2 * i, 0, 0, probe[g]);
      end
      wait_directed();
      charged_edge = edge_count;

      // traffic while the charged buckets lapse and the scrubber visits every bucket
      $display("[%0.0f ns] traffic while the charged buckets lapse and the scrubber runs", $realtime);
      desc_gap       = 2;
      desc_percent   = 50;
      report_percent = 50;
      sojourn_limit  = 3000;
      for (int g = 0; g < GROUPS; g++) random_descs[g] = 1;
      for (int g = 0; g < GROUPS; g++) random_reports[g] = 1;
      wait_cycles(3000);
      drain();
      $display("[%0.0f ns] reports and descriptors of one flow in every phase", $realtime);
      run_alignment();
      $display("[%0.0f ns] back-to-back descriptors and reports", $realtime);
      run_overrun();
      traffic_hold = 0;
      while (edge_count < charged_edge + 50000) begin
        wait_cycles(5000);
        $display("[%0.0f ns] scrubber wait, %0d verdicts checked", $realtime, verdicts_total);
        if (edge_count < charged_edge + 10000) write_time("scrubber wait");
      end
      drain();

      // the charged buckets have lapsed, so only the second probe is redirected
      $display("[%0.0f ns] probes of the lapsed buckets", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        longint base = edge_count + 20;
        schedule(g, base, 1, 0, {96'd0, make_report(special_flow[g][2], 1, 1000)});
        schedule(g, base + 4, 0, 0, probe[g]);
        schedule(g, base + 6, 0, 0, probe[g]);
      end
      wait_directed();
      check_time("TIME after the scrubber pass");
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // Queue aging, merged report writes, the sweep and the scrubber
    // ---------------------------------------------------------------------------

    // Let the sequencer update every flow exactly once. Flow 0 would come round
    // again 64 cycles after flow 255.
    task automatic pi_walk();
      reg_write(ADDR_UPD_PERIOD, 32'd64);
      upd_period = 32'd64;
      write_control(top_control | 32'h2);
      wait_cycles(int'(WALK_CYCLES) + 24);
      write_control(top_control & ~32'h2);
      wait_cycles(40);
    endtask

    // A walk with descriptors of each flow every second or third cycle over a
    // window of 48 cycles around its update. The PI controller reads in a free
    // cycle, so only the uneven gaps let its write meet a descriptor read of
    // the word. AQM_EN is 0, so the verdicts do not show which p' was read.
    task automatic pi_walk_with_descriptors();
      longint start;
      broadcast(ADDR_SLICE_CONTROL, 32'h0, 0);
      reg_write(ADDR_UPD_PERIOD, 32'd64);
      upd_period = 32'd64;
      write_control(top_control | 32'h2);
      start = edges_at(apb_setup + PCLK_PERIOD);
      for (int g = 0; g < GROUPS; g++) begin
        for (int f = 0; f < FLOWS; f++) begin
          longint sample = start + 64 * (f + 1) - 16;
          while (sample < start + 64 * (f + 1) + 32) begin
            schedule(g, sample, 0, 0, make_descriptor(g, f));
            sample += 2 + random_range(2);
          end
        end
      end
      wait_cycles(int'(WALK_CYCLES) + 24);
      write_control(top_control & ~32'h2);
      wait_directed();
    endtask

    // A count kept across a loop that waits is printed through a function call,
    // because an optimized build of the simulator (5.046) otherwise reads back
    // the value assigned before the loop.
    function automatic void show_tally(input string phase, input string text);
      $display("[%0.0f ns] %s: %0d %s", $realtime, phase, tally, text);
    endfunction

    // Read every PI word of the groups and check one update of each. The walk
    // lasts less than 257 update periods, so one flow of a group may have had
    // a second update, without reports, if the sequencer starts at once.
    task automatic check_walk(input logic [3:0] groups, input string phase);
      tally = 0;
      for (int g = 0; g < GROUPS; g++) second_update[g] = -1;
      for (int i = 0; i < GROUPS * FLOWS; i++) begin
        int g = i / FLOWS;
        int f = i % FLOWS;
        if (groups[g]) begin
          logic [31:0] data;
          logic [31:0] next = pi_next(pi_word[g][f], flow_entry[g][f][15:0], delay_c[g][f], reported_c[g][f],
                                      reported_l[g][f], slice_gains[g], slice_shifts[g]);
          logic [31:0] again = pi_next(next, flow_entry[g][f][15:0], delay_c[g][f], 1'b0, 1'b0,
                                       slice_gains[g], slice_shifts[g]);
          reg_read(pi_address(g, f), data);
          if (data === again && data !== next && second_update[g] < 0) begin
            second_update[g] = f;
            $display("[%0.0f ns] %s: flow %0d of group %0d was updated twice", $realtime, phase, f, g);
          end else if (data !== next) begin
            fail($sformatf("%s: PI word of group %0d flow %0d is %h, expected %h from %h",
                           phase, g, f, data, next, pi_word[g][f]));
          end
          pi_word[g][f]    = data;
          reported_c[g][f] = 0;
          reported_l[g][f] = 0;
          tally++;
        end
      end
      show_tally(phase, "PI words checked");
    endtask

    // Reports of one queue that meet a descriptor read of their sojourn word in
    // every phase, phase 0 last. Before each phase the half under test gets the
    // stored value, then the fresh one, so a lost or foreign mask bit in the
    // merge leaves a wrong half behind.
    function automatic void schedule_merge(int group, int flow, longint base, bit low_latency, int stored, int fresh);
      int phases [7] = '{-3, -2, -1, 1, 2, 3, 0};
      foreach (phases[k]) begin
        logic [127:0] descriptor = make_descriptor(group, flow);
        descriptor[15:5] = 11'd64;
        descriptor[4:3]  = 2'b01;
        schedule(group, base + 16 * k, 1, 0, {96'd0, make_report(flow, low_latency, stored)});
        schedule(group, base + 16 * k + 8, 1, 0, {96'd0, make_report(flow, low_latency, fresh)});
        schedule(group, base + 16 * k + 8 + phases[k], 0, 0, descriptor);
      end
    endfunction

    // low-latency descriptors whose marks follow the ramp of the stored delay
    function automatic void schedule_ramp_probe(int group, int flow, longint base, int count);
      for (int i = 0; i < count; i++) begin
        logic [127:0] descriptor = make_descriptor(group, flow);
        descriptor[3] = 1'b1;
        schedule(group, base + 2 * i, 0, 0, descriptor);
      end
    endfunction

    // One report of each queue, classic last, for the flows whose index has
    // odd parity (parities bit 0) or even parity (bit 1). Only the first round
    // includes the merge flow.
    task automatic report_flows(input logic [1:0] parities);
      for (int g = 0; g < GROUPS; g++) begin
        longint base = edge_count + 8;
        int     count = 0;
        for (int f = 0; f < FLOWS; f++) begin
          bit odd = ^8'(f);
          if (parities[odd ? 0 : 1] && (parities == 2'b11 || f != aging_flow[g])) begin
            int classic = (f == aging_flow[g]) ? 0 : random_range(65536);
            schedule(g, base + 4 * count, 1, 0, {96'd0, make_report(f, 1, random_range(65536))});
            schedule(g, base + 4 * count + 2, 1, 0, {96'd0, make_report(f, 0, classic)});
            count++;
          end
        end
      end
      wait_directed();
    endtask

    // Low-latency descriptors of the idle flow of even parity with the largest
    // native ramp over its coupled probability. An idle queue has no delay, so
    // the ramp must not count.
    task automatic idle_ramp_probe();
      for (int g = 0; g < GROUPS; g++) begin
        int     best = -1;
        longint margin = -1;
        longint base = edge_count + 8;
        for (int f = 0; f < FLOWS; f++) begin
          logic [63:0] entry   = flow_entry[g][f];
          longint      dl      = longint'(delay_l[g][f]);
          longint      ramp    = (dl <= longint'(entry[47:32])) ? 0 :
                                 limit(((dl - longint'(entry[47:32])) * longint'(entry[63:48])) >> (24 - PROB_W), PROB_MAX);
          longint      coupled = limit(longint'(pi_prob(pi_word[g][f])) << slice_shifts[g][17:16], PROB_MAX);
          if (!(^8'(f)) && f != aging_flow[g] && ll_idle(g, f) && ramp - coupled > margin) begin
            best   = f;
            margin = ramp - coupled;
          end
        end
        $display("[%0.0f ns] group %0d: idle flow %0d, stored ramp above the coupled probability by %0d",
                 $realtime, g, best, margin);
        schedule_ramp_probe(g, best, base, 64);
      end
      wait_directed();
    endtask

    // clk edges counted up to a time shortly ahead
    function automatic longint edges_at(input realtime moment);
      return edge_count + longint'($floor((moment - clk_edge_time) / clk_period_seen));
    endfunction

    // Read the PI window of two groups in turn while their sweep runs, each
    // read aimed at the word that the sweep writes in the cycle when the read
    // reaches the slice. A read returns the old or the swept word.
    task automatic sweep_reads(input int first_group, input longint sweep_start, input string phase);
      bit over = 0;
      tally = 0;
      while (!over) begin
        longint target;
        wait_pclk(1);
        target = edges_at($realtime - 1.0 + 2.0 * PCLK_PERIOD) + READ_LEAD - sweep_start;
        if (target >= FLOWS) begin
          over = 1;
        end else if (target >= 0) begin
          logic [31:0] data;
          int g = first_group + tally % 2;
          reg_read(pi_address(g, int'(target)), data);
          if (data !== old_pi[g][target] && data !== PI_SWEPT) begin
            fail($sformatf("%s: PI word of group %0d flow %0d reads %h during the sweep, expected %h or %h",
                           phase, g, target, data, old_pi[g][target], PI_SWEPT));
          end
          tally++;
        end
      end
      show_tally(phase, "reads of the PI window during the sweep");
    endtask

    task automatic check_swept(input logic [3:0] groups, input string phase);
      tally = 0;
      for (int i = 0; i < GROUPS * FLOWS; i++) begin
        int g = i / FLOWS;
        int f = i % FLOWS;
        if (groups[g]) begin
          if (old_pi[g][f] !== PI_SWEPT) tally++;
          reg_check(pi_address(g, f), PI_SWEPT, $sformatf("%s: PI word of group %0d flow %0d", phase, g, f));
        end
      end
      show_tally(phase, "PI words held another value before the sweep, every word checked as swept");
    endtask

    task automatic run_aging();
      logic [15:0] delay_low  = 16'd1104;
      logic [15:0] delay_high = ~delay_low;
      longint      lapse_edge;
      longint      base;
      bring_up();
      wait_ready(4'h3);
      power_up_all();

      // verdicts without buckets, from generator state 1
      broadcast(ADDR_SLICE_CONTROL, 32'h5, 0);
      broadcast(ADDR_SEED, 32'h0, 0);

      // every flow entry of every group
      $display("[%0.0f ns] writing the flow table of every group", $realtime);
      for (int g = 0; g < GROUPS; g++) aging_flow[g] = 16 + random_range(FLOWS - 32);
      for (int i = 0; i < GROUPS * FLOWS; i++) begin
        int g = i / FLOWS;
        int f = i % FLOWS;
        if (f == aging_flow[g]) write_flow(g, f, {16'hFFFF, 16'd1000, 16'hFFFF, 16'(random_range(20000))});
        else write_flow(g, f, random_entry());
      end

      // one report of each queue for every flow
      $display("[%0.0f ns] reports of both queues for every flow", $realtime);
      set_traffic(MODE_FULL, 0, 0);
      report_flows(2'b11);
      pi_walk();
      check_walk(4'hF, "walk after reports");

      // Classic reports against the low-latency half, then low-latency ones
      // against both halves. The ramp is 1663 at the low delay and full scale
      // at its complement, and p' of the flow is 0.
      $display("[%0.0f ns] reports meeting descriptor reads of their sojourn word", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        base = edge_count + 8;
        schedule(g, base, 1, 0, {96'd0, make_report(aging_flow[g], 1, delay_low)});
        schedule_merge(g, aging_flow[g], base + 4, 0, delay_low, delay_high);
        schedule_ramp_probe(g, aging_flow[g], base + 120, 300);
        schedule_merge(g, aging_flow[g], base + 730, 1, delay_high, delay_low);
        schedule_ramp_probe(g, aging_flow[g], base + 850, 300);
      end
      wait_directed();

      // Reports for the flows of odd parity only. Every other flow differs from
      // a reported one in a single bit of its index, so a fault in one bit of a
      // flag's flow compare sets a flag that must stay clear. Prev of the
      // merge flow shows the classic half.
      $display("[%0.0f ns] reports for the flows of odd parity", $realtime);
      report_flows(2'b01);
      pi_walk();
      check_walk(4'hF, "walk after reports of odd parity");
      idle_ramp_probe();

      $display("[%0.0f ns] reports for the flows of even parity, descriptors around every PI update", $realtime);
      report_flows(2'b10);
      pi_walk_with_descriptors();
      check_walk(4'hF, "walk after reports of even parity");

      // core reset with every PI word away from its swept value
      $display("[%0.0f ns] core reset, reading the PI window of groups 0 and 1 during their sweep", $realtime);
      old_pi = pi_word;
      set_rst_n(1'b0);
      core_reset_asserted();
      #(RESET_LENGTH);
      set_rst_n(1'b1);
      base = edge_count + CORE_SWEEP_DELAY;
      wait_pclk(6);
      sweep_reads(0, base, "core reset");
      wait_ready(4'h3);
      check_swept(4'h3, "core reset");

      // slices 2 and 3 keep their words while held, and sweep on release
      $display("[%0.0f ns] releasing slices 2 and 3, reading their PI window during the sweep", $realtime);
      write_control(32'h0);
      base = edges_at(apb_setup + PCLK_PERIOD) + ISO_SWEEP_DELAY;
      sweep_reads(2, base, "release of slices 2 and 3");
      wait_ready(4'hF);
      check_swept(4'hC, "release of slices 2 and 3");

      // saturated charges up to the expiry limit
      $display("[%0.0f ns] charges at saturation up to the expiry limit", $realtime);
      broadcast(ADDR_SHIFTS, copy_shifts & ~32'h1F00, 0);
      write_tick_div(32'h1);
      set_traffic(MODE_FULL, 0, 0);
      for (int g = 0; g < GROUPS; g++) begin
        logic [127:0] descriptor = make_descriptor(g, aging_flow[g]);
        descriptor[15:5] = 11'd2047;
        descriptor[4:3]  = 2'b01;
        base = edge_count + 8;
        schedule(g, base, 1, 0, {96'd0, make_report(aging_flow[g], 1, delay_high)});
        for (int i = 0; i < 8; i++) schedule(g, base + 4 + 2 * i, 0, 0, descriptor);
      end
      wait_directed();

      // Buckets charged 65,535 ticks ahead keep their expiry while the
      // scrubber passes and other descriptors read expired buckets. Time runs
      // at one tick a cycle from here on.
      $display("[%0.0f ns] charged buckets while the scrubber passes", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        write_flow(g, aging_flow[g] + 1, {16'hFFFF, 16'd1000, 16'd1000, 16'(random_range(20000))});
        write_flow(g, aging_flow[g] + 2, random_entry());
      end
      for (int g = 0; g < GROUPS; g++) begin
        base = edge_count + 8;
        schedule(g, base, 1, 0, {96'd0, make_report(aging_flow[g] + 1, 1, delay_high)});
        for (int b = 0; b < BUCKETS; b++) charged_bucket[g][b] = 0;
        for (int i = 0; i < CHARGED; i++) begin
          logic [127:0] descriptor;
          charged_tuple[g][i] = {random32(), random32(), random32(), 8'(random32())};
          descriptor = {charged_tuple[g][i], 8'(aging_flow[g] + 1), 11'd2047, 2'b01, 3'b000};
          charged_bucket[g][bucket_index(descriptor)] = 1;
          schedule(g, base + 4 + 2 * i, 0, 0, descriptor);
        end
        base += 4 + 2 * CHARGED;
        for (int i = 0; i < 2048; i++) begin
          logic [127:0] descriptor = make_descriptor(g, aging_flow[g] + 2);
          descriptor[127:24] = {random32(), random32(), random32(), 8'(random32())};
          while (charged_bucket[g][bucket_index(descriptor)]) begin
            descriptor[127:24] = {random32(), random32(), random32(), 8'(random32())};
          end
          descriptor[3] = 1'b1;
          schedule(g, base + 2 * i, 0, 0, descriptor);
        end
        base += 2 * 2048;
        for (int i = 0; i < CHARGED; i++) begin
          schedule(g, base + 2 * i, 0, 0, {charged_tuple[g][i], 8'(aging_flow[g] + 1), 11'd0, 2'b01, 3'b000});
        end
      end
      wait_directed();

      // Let the scrubber make a full pass beside pairs of low-latency
      // descriptors to one bucket two cycles apart, whose write-back meets the
      // second read of each pair, then wait until the charged buckets lapse.
      $display("[%0.0f ns] scrubber pass beside pairs of descriptors to one bucket", $realtime);
      lapse_edge = edge_count + 65535 + 100;
      for (int g = 0; g < GROUPS; g++) begin
        base = edge_count + 8;
        while (base < edge_count + 34000) begin
          logic [127:0] descriptor = make_descriptor(g, aging_flow[g] + 2);
          descriptor[127:24] = {random32(), random32(), random32(), 8'(random32())};
          while (charged_bucket[g][bucket_index(descriptor)]) begin
            descriptor[127:24] = {random32(), random32(), random32(), 8'(random32())};
          end
          descriptor[3] = 1'b1;
          schedule(g, base, 0, 0, descriptor);
          schedule(g, base + 2, 0, 0, descriptor);
          base += 5 + random_range(3);
        end
      end
      wait_cycles(1000);
      write_time("scrubber pass");
      wait_directed();
      wait_edge(lapse_edge);
      $display("[%0.0f ns] descriptors of the lapsed buckets", $realtime);
      for (int g = 0; g < GROUPS; g++) begin
        base = edge_count + 8;
        for (int i = 0; i < CHARGED; i++) begin
          schedule(g, base + 2 * i, 0, 0, {charged_tuple[g][i], 8'(aging_flow[g] + 1), 11'd0, 2'b01, 3'b000});
        end
      end
      wait_directed();
      check_time("TIME after the buckets lapsed");
      check_counters();
    endtask

    // ---------------------------------------------------------------------------
    // TIME writes against queue protection
    // ---------------------------------------------------------------------------

    function automatic int probe_flow(int i);
      return (i == 0) ? 0 : 5;
    endfunction

    // The probe flows get no native ramp and p' of 2047, from one PI update of
    // the swept word at GAINS 2047, GAIN_SHIFT 0 and a classic delay of 1.
    // SHIFTS and GAINS return to their reset values afterwards.
    task automatic prepare_probe_flows(input int count);
      logic [31:0] data;
      logic [31:0] gains  = {16'd0, 16'd2047};
      logic [31:0] shifts = SHIFTS_RESET & ~32'h1F;
      $display("[%0.0f ns] %0d probe flows: threshold %0d, p' 2047 from one PI update", $realtime, count, PROBE_THRESHOLD);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < count; i++) write_flow(g, probe_flow(i), {16'd0, 16'd65535, 16'(PROBE_THRESHOLD), 16'd0});
      end
      broadcast(ADDR_GAINS, gains, 0);
      broadcast(ADDR_SHIFTS, shifts, 0);
      set_traffic(MODE_FULL, 0, 0);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < count; i++) schedule(g, edge_count + 8 + 2 * i, 1, 0, {96'd0, make_report(probe_flow(i), 0, 1)});
      end
      wait_directed();

      // one walk up to the last probe flow
      reg_write(ADDR_UPD_PERIOD, 32'd64);
      upd_period = 32'd64;
      write_control(top_control | 32'h2);
      wait_cycles(64 * (probe_flow(count - 1) + 2) + 40);
      write_control(top_control & ~32'h2);
      wait_cycles(40);
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < count; i++) begin
          int          flow  = probe_flow(i);
          logic [31:0] state = pi_next(pi_word[g][flow], 16'd0, delay_c[g][flow], reported_c[g][flow], reported_l[g][flow],
                                       gains, shifts);
          reg_read(pi_address(g, flow), data);
          if (data !== state || longint'(pi_prob(data)) != 2047) begin
            fail($sformatf("PI word of group %0d flow %0d is %h after its update, expected %h", g, flow, data, state));
          end
          pi_word[g][flow]    = data;
          reported_c[g][flow] = 0;
          reported_l[g][flow] = 0;
        end
      end
      broadcast(ADDR_SHIFTS, SHIFTS_RESET, 0);
      broadcast(ADDR_GAINS, GAINS_RESET, 0);
    endtask

    // tuples of the probe flows in distinct buckets, the same in every group
    function automatic void pick_probes(input int count);
      bit taken [BUCKETS];
      for (int b = 0; b < BUCKETS; b++) taken[b] = 0;
      for (int i = 0; i < PROBES; i++) begin
        logic [127:0] descriptor;
        do begin
          descriptor = {random32(), random32(), random32(), 8'(random32()), 8'(probe_flow(i % count)), 11'd1000, 2'b01, 3'b000};
        end while (taken[bucket_index(descriptor)]);
        taken[bucket_index(descriptor)] = 1;
        probe_desc[i] = descriptor;
      end
    endfunction

    // One packet of every probe tuple in every group. Each finds its bucket
    // idle, so its score is one charge and no verdict may be redirected.
    task automatic send_probes(input string phase);
      set_traffic(MODE_FULL, 0, 0);
      count_redirects  = 1;
      redirect_seen    = 0;
      redirect_checked = 0;
      for (int g = 0; g < GROUPS; g++) begin
        longint base = edge_count + 8;
        for (int i = 0; i < PROBES; i++) schedule(g, base + 3 * i, 0, 0, probe_desc[i]);
      end
      wait_directed();
      count_redirects = 0;
      $display("[%0.0f ns] %s: %0d of %0d verdicts redirected", $realtime, phase, redirect_seen, redirect_checked);
      if (redirect_seen != 0 || redirect_checked != GROUPS * PROBES) begin
        fail($sformatf("%s: %0d of %0d verdicts redirected, expected none of %0d", phase, redirect_seen, redirect_checked,
                       GROUPS * PROBES));
      end
    endtask

    task automatic idle_wait(input int cycles, input string phase);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(cycles / 4);
        $display("[%0.0f ns] %s, %0d of %0d idle cycles", $realtime, phase, (i + 1) * (cycles / 4), cycles);
      end
    endtask

    task automatic run_time_write();
      logic [23:0] value;

      // case A: a write after the sweep, before any traffic
      bring_up();
      write_control(32'h0);
      wait_ready(4'hF);
      $display("[%0.0f ns] case A: TIME written with 900000 after the sweep", $realtime);
      reg_write(ADDR_TIME, 32'h0090_0000);
      check_time("case A: TIME after the write");
      prepare_probe_flows(1);
      pick_probes(1);
      send_probes("case A, flow 0 in 40 buckets");

      // case B: writes in traffic at one tick a cycle, after every bucket has
      // lapsed and been scrubbed
      $display("[%0.0f ns] case B: core reset, one tick a cycle", $realtime);
      bring_up();
      write_control(32'h0);
      wait_ready(4'hF);
      write_tick_div(32'h1);
      prepare_probe_flows(2);
      pick_probes(2);
      send_probes("case B, flows 0 and 5, first packets");
      idle_wait(70000, "case B, buckets lapse and are scrubbed");
      value = time_count - 24'h10_0000;
      reg_write(ADDR_TIME, {8'd0, value});
      check_time("case B: TIME after a write 2^20 ticks back");
      send_probes("case B, after TIME was written 2^20 ticks back");
      idle_wait(70000, "case B, buckets lapse and are scrubbed");
      value = time_count + 24'h90_0000;
      reg_write(ADDR_TIME, {8'd0, value});
      check_time("case B: TIME after a write 2^23 + 2^20 ticks on");
      send_probes("case B, after TIME was written 2^23 + 2^20 ticks on");
      check_counters();
    endtask
  endclass

  aqm_bench bench = new;

  // ---------------------------------------------------------------------------
  // Clocks and processes
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    random_state  = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    pclk_phase_ns = 1.0 + real'((seed * 7919) % 17000) / 1000.0;
    $display("aqm_top_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns at phase %0.3f ns",
             test_name, seed, period_ns, PCLK_PERIOD, pclk_phase_ns);
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns - period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time   = $realtime;
    edge_count++;
    bench.step_time();
  end

  // watchdog, restarted by every test of the run
  initial begin
    watchdog_at = 4_000_000.0;
    forever begin
      #10_000;
      if ($realtime > watchdog_at) begin
        bench.fail("watchdog expired");
        bench.finish_bench();
      end
    end
  end

  // pready stays low once presetn has reset the APB half
  initial apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (presetn_pin) apb_reset_edges = 0;
    else if (apb_reset_edges < 3) apb_reset_edges++;
  end

  always @(negedge pclk) begin
    if (apb_reset_edges >= 3 && pready !== 1'b0) bench.fail("pready is high while presetn holds the APB half in reset");
  end

  // Copy what the bench drives to the pins with nonblocking assignments from
  // module processes. Verilator does not re-evaluate continuous assignments in
  // the design after a class method writes a module variable.
  always @(rst_n, presetn, psel, penable, pwrite, paddr, pwdata) begin
    rst_n_pin   <= rst_n;
    presetn_pin <= presetn;
    psel_pin    <= psel;
    penable_pin <= penable;
    pwrite_pin  <= pwrite;
    paddr_pin   <= paddr;
    pwdata_pin  <= pwdata;
  end

  initial begin
    rst_n_pin   = 1'b0;
    presetn_pin = 1'b0;
    psel_pin    = 1'b0;
    penable_pin = 1'b0;
    pwrite_pin  = 1'b0;
    paddr_pin   = '0;
    pwdata_pin  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      desc_valid_pin[g]   = 1'b0;
      desc_data_pin[g]    = '0;
      report_valid_pin[g] = 1'b0;
      report_data_pin[g]  = '0;
    end
  end

  // streams and verdicts
  always @(negedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      bench.drive_group(g);
      desc_valid_pin[g]   <= desc_valid[g];
      desc_data_pin[g]    <= desc_data[g];
      report_valid_pin[g] <= report_valid[g];
      report_data_pin[g]  <= report_data[g];
    end
  end

  always @(negedge clk) begin
    for (int g = 0; g < GROUPS; g++) bench.check_group(g);
    if (errors >= 20) bench.finish_bench();
  end

  // APB agent
  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      bench.apb_execute(request_write, request_address, request_data, reply_data, reply_error, reply_done);
      request_pending = 1'b0;
    end
  end
  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  initial begin
    string tests [$];
    int    from = 0;
    errors          = 0;
    edge_count      = 0;
    verdicts_total  = 0;
    latency_min     = 1 << 30;
    latency_max     = -1;
    apb_abort       = 0;
    apb_started     = 0.0;
    apb_ended       = 0.0;
    core_stage1     = 0;
    core_stage2     = 0;
    for (int g = 0; g < GROUPS; g++) begin
      held[g] = 0;
      for (int f = 0; f < FLOWS; f++) flow_entry[g][f] = '0;
    end
    bench.model_core_reset();
    #1;

    // tests of the run, separated by commas
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (tests[t]) begin
      bench.start_test();
      watchdog_at = $realtime + 4_000_000.0;
      case (tests[t])
        "workload":   bench.run_workload();
        "registers":  bench.run_registers();
        "reset_core": bench.run_resets(1, 0);
        "reset_apb":  bench.run_resets(0, 1);
        "reset_both": bench.run_resets(1, 1);
        "power":      bench.run_power();
        "gains":      bench.run_gains();
        "scrub":      bench.run_scrub();
        "aging":      bench.run_aging();
        "time_write": bench.run_time_write();
        default:      bench.fail($sformatf("unknown test %s", tests[t]));
      endcase
      bench.wait_cycles(LATENCY + 4);
      for (int g = 0; g < GROUPS; g++) begin
        if (expected[g].size() != 0) bench.fail($sformatf("group %0d still waits for %0d verdicts", g, expected[g].size()));
      end
      $display("[%0.0f ns] %s done, %0d verdicts checked", $realtime, tests[t], verdicts_total);
    end
    bench.finish_bench();
  end

endmodule

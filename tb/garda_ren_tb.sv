`timescale 1ns/1ps

module garda_ren_tb;
  import garda_ren_model_pkg::*;

  localparam int NUM_PREGS = 256;
  localparam int TAG_W = $clog2(NUM_PREGS);
  localparam int RESUME_LATENCY = 3;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic dec_valid;
  wire dec_ready;
  logic [5:0] dec_uop_valid;
  logic [17:0] dec_src_valid;
  logic [17:0] dec_src_file;
  logic [89:0] dec_src_index;
  logic [5:0] dec_dst_valid;
  logic [5:0] dec_dst_file;
  logic [29:0] dec_dst_index;
  logic [5:0] dec_move;
  logic [5:0] dec_branch;
  logic [29:0] dec_stack_offset;
  logic [5:0] dec_stack_base;
  logic [143:0] dec_disp;
  logic [143:0] dec_payload;
  wire ren_valid;
  logic ren_ready;
  wire [6:0] ren_group;
  wire ren_snap_valid;
  wire [5:0] ren_snap;
  wire [5:0] ren_uop_valid;
  wire [5:0] ren_sync;
  wire [17:0] ren_src_valid;
  wire [17:0] ren_src_file;
  wire [18*TAG_W-1:0] ren_src_tag;
  wire [5:0] ren_dst_valid;
  wire [5:0] ren_dst_file;
  wire [29:0] ren_dst_index;
  wire [6*TAG_W-1:0] ren_dst_tag;
  wire [6*TAG_W-1:0] ren_old_tag;
  wire [5:0] ren_elim;
  wire [5:0] ren_branch;
  wire [143:0] ren_disp;
  wire [143:0] ren_payload;
  logic ret_valid;
  wire ret_ready;
  logic [6:0] ret_group;
  logic ret_snap_free;
  logic [5:0] ret_dst_valid;
  logic [5:0] ret_dst_file;
  logic [29:0] ret_dst_index;
  logic [6*TAG_W-1:0] ret_new_tag;
  logic [6*TAG_W-1:0] ret_old_tag;
  logic rdr_valid;
  logic rdr_kind;
  logic [6:0] rdr_group;
  logic [2:0] rdr_slot;
  logic [5:0] rdr_snap;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  garda_ren dut (.*);

  wire [1023:0] south_word = 1024'({ren_group, ren_snap_valid, ren_snap, ren_uop_valid, ren_sync, ren_src_valid,
                                     ren_src_file, ren_src_tag, ren_dst_valid, ren_dst_file, ren_dst_index,
                                     ren_dst_tag, ren_old_tag, ren_elim, ren_branch, ren_disp, ren_payload});

  // run selection
  string test_name;
  real core_period;
  longint unsigned seed;
  garda_ren_model model;
  int errors;
  bit finished;
  bit trace;
  longint now;

  // random numbers (own generator, so every simulator draws the same sequence)
  longint unsigned rng;

  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  function automatic int pick(int n);
    if (n <= 1)
      return 0;
    return int'(draw() % n);
  endfunction

  function automatic bit chance(int per_mille);
    return pick(1000) < per_mille;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  // cycle state
  event cycle_done;
  bit was_in_reset;
  longint release_cycle;
  bit awaiting_ready;
  bit prev_valid;
  bit prev_take;
  bit prev_flush;
  bit [1023:0] prev_word;
  longint visible_start;
  longint redirect_taken_cycle;
  longint bind_ready_cycle;
  longint bind_resource_cycle;
  longint bind_until;
  longint bind_walk_cycle;
  longint walk_bind_until;
  longint walk_end;
  longint last_ret_accept;
  longint last_south_cycle;

  // generator settings
  int size_min;
  int size_max;
  int p_dst;
  int p_vec;
  int p_move;
  int p_cross;
  int p_branch;
  int p_push;
  int p_pop;
  int p_stack_load;
  int p_explicit;
  int explicit_gap;
  bit any_offset;
  int reg_span;
  int since_explicit;
  int uop_number;
  bit stack_first_after_redirect;
  bit redirect_seen;
  micro_op script[$];
  int script_sizes[$];
  bit stream_measure;

  // link policies
  int north_mode;
  int p_offer;
  bit north_paced;
  int ready_mode;
  int p_ready;
  int ready_burst;
  bit ret_enable;
  bit drain_mode;
  int ret_delay_min;
  int ret_delay_span;
  bit ret_junk_in_reset;
  int p_mispredict;
  int mispredict_delay;
  int p_exception;
  int p_follow;
  int follow_mode;
  int p_stale;
  bit manual_pending;
  bit manual_kind;
  int manual_group;
  int manual_slot;
  int manual_snap;
  bit manual_taken;
  bit manual_done;
  int exception_after_accepts;
  int fault_rotor;

  // link state
  micro_op offer[$];
  bit ret_offer;
  renamed_group ret_target;
  longint follow_cycle;
  int follow_depth;
  longint stale_cycle;
  int stale_cut;
  int stale_squashed;
  renamed_group shown;

  // measurements
  bit window_open;
  longint window_first;
  longint window_last;
  longint window_slots;
  int stream_latency_max;
  longint delivered_total;
  longint backlog_cycle[$];
  int backlog_pending[$];
  longint backlog_delivered[$];
  int backlog_checked;
  int backlog_most;
  bit north_logging;
  longint refused_cycle[$];
  int refused_pending[$];
  longint refused_delivered[$];
  int refusals_checked;
  int refusals_failed;
  int refused_left_least;
  bit [1:0] north_log[longint];
  int cycle_pending[longint];
  longint cycle_delivered[longint];
  int cycle_arrived[longint];
  bit cycle_offered[longint];
  renamed_group cycle_south[longint];
  int nine_after_five[6][2];
  bit slot_watch;
  int watch_cycles;
  int watch_short;
  longint watch_slots;
  longint watch_syncs;
  int mispredict_slot_count[6];
  int exception_slot_count[6];
  int nested_cycle1_count;
  int nested_walk_count;
  int nested_after_walk_count;
  int stale_count;
  int stale_cut_count;
  int watched_file;
  int watched_entry;
  int watched_tag;
  int first_stack_after_redirect;
  int resume_checked;
  int r11_count;
  int r2_count;
  int r2_armed;
  bit r2_expect_head;
  int retire_held_cycles;
  longint south_transfers;
  longint sync_slots;
  bit bubble_check;
  int held_at_redirect;
  int retire_at_redirect;
  bit watch_reset_answer;
  bit watch_first_group;
  int first_group_after_reset;
  renamed_group follow_anchor;
  longint follow_walk_end;
  longint follow_origin;
  int ret_extra_count;
  bit ret_extra_file[6];
  int ret_extra_index[6];
  int ret_extra_new[6];
  int ret_extra_old[6];
  bit unique_payload;
  bit withdraw_watch;
  bit withdraw_first;
  int withdraw_cut;
  bit withdrawn[int];
  int withdraw_first_payload;
  int withdraw_rounds_held;
  int withdraw_rounds_north;
  int withdraw_rounds_south;
  real cfg_req_time;
  real cfg_ack_time;
  longint cfg_edges;
  bit [31:0] cfg_prev_rdata;

  // configuration
  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_STATUS = 8'h01;
  localparam bit [7:0] ADDR_ERR_PARITY = 8'h02;
  localparam bit [7:0] ADDR_ERR_GROUP = 8'h03;
  localparam bit [7:0] ADDR_ERR_FREE = 8'h04;

  // clocks
  initial begin
    core_clk = 0;
    core_period = 1.176;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 0;
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // register port
  task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit ok);
    int waited;
    ok = 0;
    rdata = 0;
    @(negedge cfg_clk);
    if (!cfg_rst_n)
      return;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    cfg_req_time = $realtime;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && cfg_rst_n && waited < 6000);
    if (!cfg_rst_n) begin
      cfg_req = 0;
      return;
    end
    if (!cfg_ack) begin
      fail($sformatf("register port: no acknowledge for address %02h", addr));
      cfg_req = 0;
      return;
    end
    rdata = cfg_rdata;
    cfg_ack_time = $realtime;
    cfg_req = 0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack && cfg_rst_n && waited < 6000);
    if (cfg_ack)
      fail($sformatf("register port: acknowledge stays high for address %02h", addr));
    ok = cfg_rst_n;
  endtask

  task automatic cfg_read(input bit [7:0] addr, output bit [31:0] rdata);
    bit ok;
    cfg_access(0, addr, 0, rdata, ok);
  endtask

  task automatic cfg_write_word(input bit [7:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    bit ok;
    cfg_access(1, addr, wdata, unused, ok);
  endtask

  task automatic write_ctrl(input bit [3:0] value);
    model.mode_begin(value[2:0]);
    cfg_write_word(ADDR_CTRL, {28'd0, value});
    model.mode_settle(now + 12);
  endtask

  // register port protocol and reset
  bit cfg_prev_ack;
  bit cfg_prev_req;
  // sampled after the rising edge, when the request is the one the block saw at that edge
  always @(posedge cfg_clk) begin
    #1;
    if (finished) begin
    end else if (!cfg_rst_n) begin
      if (cfg_ack)
        fail("cfg_ack high while the register port is in reset");
    end else begin
      if (cfg_ack && !cfg_prev_ack && !cfg_req)
        fail("cfg_ack rose without a request");
      if (!cfg_ack && cfg_prev_ack && cfg_req && cfg_prev_req)
        fail("cfg_ack fell while the request was still high");
      if (watch_reset_answer && cfg_ack && !core_rst_n)
        fail("a request for core-side state was answered while the core was in reset");
      if (cfg_ack && cfg_prev_ack && !cfg_write && cfg_rdata != cfg_prev_rdata)
        fail($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack was high", cfg_prev_rdata, cfg_rdata));
    end
    cfg_prev_ack = cfg_ack;
    cfg_prev_req = cfg_req;
    cfg_prev_rdata = cfg_rdata;
  end

  always @(negedge cfg_clk)
    cfg_edges++;

  // micro-op generator
  function automatic int int_register();
    int r;
    r = pick(reg_span - 1);
    if (r >= RSP)
      r++;
    return r;
  endfunction

  function automatic void add_source(micro_op u, int j, bit file);
    u.src_valid[j] = 1;
    u.src_file[j] = file;
    u.src_index[j] = 5'(file ? pick(reg_span) : int_register());
  endfunction

  function automatic void set_destination(micro_op u, bit file);
    u.dst_valid = 1;
    u.dst_file = file;
    u.dst_index = 5'(file ? pick(reg_span) : int_register());
  endfunction

  function automatic micro_op new_uop();
    micro_op u = new();
    u.number = uop_number++;
    u.payload = unique_payload ? 24'(u.number) : 24'(draw());
    u.disp = chance(500) ? 24'(pick(256)) : 24'(draw());
    // junk in fields that are not valid
    for (int j = 0; j < 3; j++) begin
      u.src_file[j] = 1'(pick(2));
      u.src_index[j] = 5'(pick(32));
    end
    u.dst_file = 1'(pick(2));
    u.dst_index = 5'(pick(32));
    return u;
  endfunction

  function automatic void stack_access(micro_op u, int offset);
    u.stack_base = 1;
    u.src_valid[0] = 1;
    u.src_file[0] = 0;
    u.src_index[0] = RSP;
    u.offset = offset;
  endfunction

  function automatic micro_op make_explicit();
    micro_op u = new_uop();
    case (pick(5))
      0: begin
        // lea with RSP as data
        add_source(u, 0, 0);
        u.src_valid[1] = 1;
        u.src_file[1] = 0;
        u.src_index[1] = RSP;
        set_destination(u, 0);
      end
      1: begin
        // mov rbp, rsp
        u.move = 1;
        u.src_valid[0] = 1;
        u.src_file[0] = 0;
        u.src_index[0] = RSP;
        set_destination(u, 0);
      end
      2: begin
        // large adjustment, add rsp, imm
        u.src_valid[0] = 1;
        u.src_file[0] = 0;
        u.src_index[0] = RSP;
        u.dst_valid = 1;
        u.dst_file = 0;
        u.dst_index = RSP;
      end
      3: begin
        // leave, mov rsp, rbp
        u.move = pick(2);
        add_source(u, 0, 0);
        u.dst_valid = 1;
        u.dst_file = 0;
        u.dst_index = RSP;
      end
      default: begin
        // push rsp as an explicit access: store of RSP through the stack base
        stack_access(u, 0);
        u.src_valid[1] = 1;
        u.src_file[1] = 0;
        u.src_index[1] = RSP;
      end
    endcase
    since_explicit = 0;
    return u;
  endfunction

  function automatic micro_op make_uop();
    micro_op u;
    int roll;
    bit file;
    roll = pick(1000);
    if (roll < p_explicit && since_explicit >= explicit_gap)
      return make_explicit();
    since_explicit++;
    u = new_uop();
    roll = pick(1000);
    if (roll < p_push) begin
      stack_access(u, any_offset ? -1 - pick(8) : -8);
      add_source(u, 1, chance(200));
      if (chance(150))
        u.branch = 1;
    end else if (roll < p_push + p_pop) begin
      stack_access(u, any_offset ? 1 + pick(8) : 8);
      if (chance(200))
        u.branch = 1;
      else
        set_destination(u, 0);
    end else if (roll < p_push + p_pop + p_stack_load) begin
      stack_access(u, 0);
      if (chance(600))
        set_destination(u, chance(p_vec));
      else
        add_source(u, 1, chance(p_vec));
    end else if (roll < p_push + p_pop + p_stack_load + p_branch) begin
      u.branch = 1;
      add_source(u, 0, 0);
      if (chance(300))
        add_source(u, 1, 0);
    end else if (roll < p_push + p_pop + p_stack_load + p_branch + p_move) begin
      file = chance(p_vec);
      u.move = 1;
      set_destination(u, file);
      add_source(u, 0, chance(p_cross) ? !file : file);
    end else begin
      file = chance(p_vec);
      if (chance(p_dst))
        set_destination(u, file);
      add_source(u, 0, file);
      if (chance(600))
        add_source(u, 1, chance(100) ? !file : file);
      if (chance(200))
        add_source(u, 2, file);
    end
    return u;
  endfunction

  function automatic void build_offer();
    int size;
    offer.delete();
    if (script_sizes.size() > 0) begin
      size = script_sizes.pop_front();
      for (int i = 0; i < size && script.size() > 0; i++)
        offer.push_back(script.pop_front());
    end else begin
      size = size_min + pick(size_max - size_min + 1);
      for (int i = 0; i < size; i++)
        offer.push_back(make_uop());
    end
    if (stack_first_after_redirect && redirect_seen && offer.size() > 0 && !offer[0].explicit_rsp()) begin
      stack_access(offer[0], chance(500) ? -8 : 0);
      offer[0].dst_valid = 0;
      offer[0].move = 0;
      offer[0].src_valid[1] = 0;
      offer[0].src_valid[2] = 0;
    end
    redirect_seen = 0;
  endfunction

  function automatic void drive_north();
    micro_op u;
    dec_valid = offer.size() > 0;
    dec_uop_valid = 0;
    dec_src_valid = 18'(draw());
    dec_src_file = 18'(draw());
    dec_src_index = {draw(), draw(), draw()};
    dec_dst_valid = 6'(draw());
    dec_dst_file = 6'(draw());
    dec_dst_index = 30'(draw());
    dec_move = 6'(draw());
    dec_branch = 6'(draw());
    dec_stack_offset = 30'(draw());
    dec_stack_base = 6'(draw());
    dec_disp = {draw(), draw(), draw(), draw(), draw()};
    dec_payload = {draw(), draw(), draw(), draw(), draw()};
    for (int i = 0; i < offer.size(); i++) begin
      u = offer[i];
      dec_uop_valid[i] = 1;
      for (int j = 0; j < 3; j++) begin
        dec_src_valid[3*i+j] = u.src_valid[j];
        dec_src_file[3*i+j] = u.src_file[j];
        dec_src_index[5*(3*i+j) +: 5] = u.src_index[j];
      end
      dec_dst_valid[i] = u.dst_valid;
      dec_dst_file[i] = u.dst_file;
      dec_dst_index[5*i +: 5] = u.dst_index;
      dec_move[i] = u.move;
      dec_branch[i] = u.branch;
      dec_stack_offset[5*i +: 5] = 5'(u.offset);
      dec_stack_base[i] = u.stack_base;
      dec_disp[24*i +: 24] = u.disp;
      dec_payload[24*i +: 24] = u.payload;
    end
  endfunction

  // south link
  function automatic renamed_group read_south();
    renamed_group g = new();
    renamed_slot s;
    bit ended;
    g.group = ren_group;
    g.snap_valid = ren_snap_valid;
    g.snap = ren_snap;
    g.count = 0;
    ended = 0;
    for (int i = 0; i < 6; i++) begin
      if (ren_uop_valid[i]) begin
        if (ended)
          fail($sformatf("ren_uop_valid %06b is not contiguous from slot 0", ren_uop_valid));
        g.count = i + 1;
      end else
        ended = 1;
      s = g.slot[i];
      s.sync = ren_sync[i];
      for (int j = 0; j < 3; j++) begin
        s.src_valid[j] = ren_src_valid[3*i+j];
        s.src_file[j] = ren_src_file[3*i+j];
        s.src_tag[j] = int'(ren_src_tag[TAG_W*(3*i+j) +: TAG_W]);
      end
      s.dst_valid = ren_dst_valid[i];
      s.dst_file = ren_dst_file[i];
      s.dst_index = ren_dst_index[5*i +: 5];
      s.dst_tag = int'(ren_dst_tag[TAG_W*i +: TAG_W]);
      s.old_tag = int'(ren_old_tag[TAG_W*i +: TAG_W]);
      s.elim = ren_elim[i];
      s.branch = ren_branch[i];
      s.disp = ren_disp[24*i +: 24];
      s.payload = ren_payload[24*i +: 24];
    end
    return g;
  endfunction

  function automatic int nonsync_count(renamed_group g);
    int n = 0;
    for (int i = 0; i < g.count; i++)
      if (!g.slot[i].sync)
        n++;
    return n;
  endfunction

  // renaming may wait for a reclaim walk to clear the next history entry, except for the first group after a redirect
  function automatic bit latency_exempt(micro_op u, bit resume);
    if (bind_resource_cycle >= u.accept_cycle - 8)
      return 1;
    if (!resume && (bind_ready_cycle >= u.accept_cycle - 8 || bind_walk_cycle >= u.accept_cycle - 8))
      return 1;
    return 0;
  endfunction

  // latency of the micro-ops that appear now, and of the oldest one still waiting
  function automatic void check_latency(bit fresh);
    micro_op u;
    int n;
    int age;
    n = shown != null ? nonsync_count(shown) : 0;
    for (int k = 0; fresh && k < n && k < model.pending.size(); k++) begin
      u = model.pending[k];
      age = int'(now - u.accept_cycle);
      if (stream_measure && age > stream_latency_max)
        stream_latency_max = age;
      if (u.first_after_redirect && u.latency_limit == RESUME_LATENCY && !latency_exempt(u, 1))
        resume_checked++;
      if (age > u.latency_limit && !latency_exempt(u, u.latency_limit == RESUME_LATENCY))
        fail($sformatf("micro-op %0d accepted in cycle %0d reached the south pins after %0d cycles (limit %0d)",
                       u.number, u.accept_cycle, age, u.latency_limit));
    end
    if (model.pending.size() > n) begin
      u = model.pending[n];
      age = int'(now - u.accept_cycle);
      if (age == u.latency_limit && !latency_exempt(u, u.latency_limit == RESUME_LATENCY))
        fail($sformatf("micro-op %0d accepted in cycle %0d not on the south pins after %0d cycles", u.number,
                       u.accept_cycle, age));
    end
  endfunction

  // retire link
  function automatic void drive_retire();
    renamed_group g;
    int extra;
    ret_valid = 0;
    ret_group = 7'(draw());
    ret_snap_free = 1'(draw());
    ret_dst_valid = 6'(draw());
    ret_dst_file = 6'(draw());
    ret_dst_index = 30'(draw());
    ret_new_tag = {draw(), draw()};
    ret_old_tag = {draw(), draw()};
    if (!ret_offer && ret_enable && exception_after_accepts != 0 && model.inflight.size() > 0) begin
      g = model.inflight[0];
      if (g.plan_kind < 0 && (drain_mode || g.retire_cycle <= now)) begin
        ret_offer = 1;
        ret_target = g;
      end
    end
    if (!ret_offer)
      return;
    g = ret_target;
    ret_valid = 1;
    ret_group = 7'(g.group);
    ret_snap_free = g.snap_valid;
    for (int i = 0; i < 6; i++) begin
      ret_dst_valid[i] = i < g.count && g.slot[i].live;
      if (ret_dst_valid[i]) begin
        ret_dst_file[i] = g.slot[i].dst_file;
        ret_dst_index[5*i +: 5] = g.slot[i].dst_index;
        ret_new_tag[TAG_W*i +: TAG_W] = TAG_W'(g.slot[i].dst_tag);
        ret_old_tag[TAG_W*i +: TAG_W] = TAG_W'(g.slot[i].old_tag);
      end
    end
    // extra slots fill the unused slots from slot 5 down
    extra = 0;
    for (int i = 5; i >= 0 && extra < ret_extra_count; i--)
      if (!ret_dst_valid[i]) begin
        ret_dst_valid[i] = 1;
        ret_dst_file[i] = ret_extra_file[extra];
        ret_dst_index[5*i +: 5] = 5'(ret_extra_index[extra]);
        ret_new_tag[TAG_W*i +: TAG_W] = TAG_W'(ret_extra_new[extra]);
        ret_old_tag[TAG_W*i +: TAG_W] = TAG_W'(ret_extra_old[extra]);
        extra++;
      end
  endfunction

  // a slot that the retire of the group carries beyond its own
  function automatic void retire_extra(bit file, int index, int new_tag, int old_tag);
    ret_extra_file[ret_extra_count] = file;
    ret_extra_index[ret_extra_count] = index;
    ret_extra_new[ret_extra_count] = new_tag;
    ret_extra_old[ret_extra_count] = old_tag;
    ret_extra_count++;
  endfunction

  function automatic void take_retire();
    bit valid[6];
    bit file[6];
    int index[6];
    int new_tag[6];
    int old_tag[6];
    for (int i = 0; i < 6; i++) begin
      valid[i] = ret_dst_valid[i];
      file[i] = ret_dst_file[i];
      index[i] = int'(ret_dst_index[5*i +: 5]);
      new_tag[i] = int'(ret_new_tag[TAG_W*i +: TAG_W]);
      old_tag[i] = int'(ret_old_tag[TAG_W*i +: TAG_W]);
    end
    model.retire(int'(ret_group), ret_snap_free, valid, file, index, new_tag, old_tag);
    if (trace)
      $display("trace %0d: retire group %0d", now, ret_group);
    last_ret_accept = now;
    ret_offer = 0;
    ret_extra_count = 0;
    if (exception_after_accepts > 0)
      exception_after_accepts--;
  endfunction

  // redirect choice
  function automatic int branch_slot(renamed_group g, bit random_pick);
    int slots[$];
    for (int i = 0; i < g.count && i <= g.last_kept; i++)
      if (!g.slot[i].sync && g.slot[i].branch)
        slots.push_back(i);
    if (slots.size() == 0)
      return -1;
    return random_pick ? slots[pick(slots.size())] : slots[slots.size() - 1];
  endfunction

  function automatic int fault_slot(renamed_group g, int wanted);
    for (int i = (wanted < g.last_kept ? wanted : g.last_kept); i >= 0; i--)
      if (i < g.count && !g.slot[i].sync)
        return i;
    return -1;
  endfunction

  function automatic void plan_group(renamed_group g);
    int s;
    g.retire_cycle = now + ret_delay_min + pick(ret_delay_span + 1);
    g.plan_kind = -1;
    if (p_mispredict > 0 && g.snap_valid && chance(p_mispredict)) begin
      s = branch_slot(g, 1);
      if (s >= 0) begin
        g.plan_kind = 0;
        g.plan_slot = s;
        g.plan_cycle = now + 1 + pick(mispredict_delay);
        if (g.retire_cycle <= g.plan_cycle)
          g.retire_cycle = g.plan_cycle + 1;
      end
    end else if (p_exception > 0 && chance(p_exception)) begin
      s = fault_slot(g, pick(6));
      if (s >= 0) begin
        g.plan_kind = 1;
        g.plan_slot = s;
        g.plan_cycle = now + 1 + pick(20);
      end
    end
  endfunction

  // pick the redirect of this cycle, if any
  bit fire;
  bit fire_kind;
  int fire_group;
  int fire_slot;
  int fire_snap;
  int fire_source;

  function automatic void choose_redirect();
    renamed_group g;
    int s;
    int candidates[$];
    fire = 0;
    if (manual_pending) begin
      fire = 1;
      fire_kind = manual_kind;
      fire_group = manual_group;
      fire_slot = manual_slot;
      fire_snap = manual_snap;
      fire_source = 0;
      manual_pending = 0;
      return;
    end
    // a late redirect in cycle 1 of an exception's recovery, which can only name a group not in flight
    if (stale_cycle == now) begin
      stale_cycle = 0;
      fire = 1;
      fire_kind = 1'(pick(2));
      case (pick(4))
        0: fire_group = stale_cut;
        1: fire_group = (stale_cut + 1 + pick(stale_squashed + 1)) % GROUPS;
        2: fire_group = (stale_cut + GROUPS - 1 - pick(8)) % GROUPS;
        default: fire_group = pick(GROUPS);
      endcase
      fire_slot = pick(6);
      fire_snap = pick(SNAPSHOTS);
      fire_source = 4;
      return;
    end
    if (exception_after_accepts == 0 && model.inflight.size() > 0 && last_ret_accept < now) begin
      g = model.inflight[0];
      s = fault_slot(g, pick(6));
      exception_after_accepts = -1;
      if (s >= 0 && !(ret_offer && ret_target == g)) begin
        fire = 1;
        fire_kind = 1;
        fire_group = g.group;
        fire_slot = s;
        fire_snap = pick(64);
        fire_source = 3;
        return;
      end
    end
    if (follow_cycle == now) begin
      foreach (model.inflight[k]) begin
        g = model.inflight[k];
        if (g.snap_valid && branch_slot(g, 0) >= 0 && !(ret_offer && ret_target == g)
            && (g != follow_anchor || branch_slot(g, 0) < g.last_kept))
          candidates.push_back(k);
        if (g == follow_anchor)
          break;
      end
      if (model.group_index(follow_anchor == null ? -1 : follow_anchor.group) < 0)
        candidates.delete();
      if (candidates.size() > 0) begin
        g = model.inflight[candidates[pick(candidates.size())]];
        fire = 1;
        fire_kind = 0;
        fire_group = g.group;
        fire_slot = branch_slot(g, 1);
        if (g == follow_anchor)
          while (fire_slot >= g.last_kept)
            fire_slot = branch_slot(g, 1);
        fire_snap = g.snap;
        fire_source = 2;
        return;
      end
    end
    foreach (model.inflight[k]) begin
      g = model.inflight[k];
      if (g.plan_kind == 0 && g.plan_cycle <= now) begin
        if (g.plan_slot > g.last_kept || (ret_offer && ret_target == g)) begin
          g.plan_kind = -1;
          continue;
        end
        fire = 1;
        fire_kind = 0;
        fire_group = g.group;
        fire_slot = g.plan_slot;
        fire_snap = g.snap;
        fire_source = 1;
        g.plan_kind = -1;
        return;
      end
      if (g.plan_kind == 1) begin
        if (k == 0 && g.plan_cycle <= now && last_ret_accept < now && !(ret_offer && ret_target == g)) begin
          // the faulting slot rotates over the exceptions actually taken, so every slot is covered
          s = fault_slot(g, fault_rotor);
          fault_rotor = (fault_rotor + 1) % 6;
          g.plan_kind = -1;
          if (s < 0)
            continue;
          fire = 1;
          fire_kind = 1;
          fire_group = g.group;
          fire_slot = s;
          fire_snap = pick(64);
          fire_source = 1;
          return;
        end
      end
    end
  endfunction

  function automatic void drive_redirect();
    rdr_valid = fire;
    rdr_kind = fire ? fire_kind : 1'(draw());
    rdr_group = fire ? 7'(fire_group) : 7'(draw());
    rdr_slot = fire ? 3'(fire_slot) : 3'(draw());
    rdr_snap = fire ? 6'(fire_snap) : 6'(draw());
  endfunction

  function automatic void take_redirect();
    renamed_group cut;
    bit taken;
    bit walking;
    int squashed;
    int k;
    k = model.group_index(fire_group);
    squashed = (k >= 0) ? model.inflight.size() - k + 3 : 0;
    cut = (k >= 0) ? model.inflight[k] : null;
    walking = now <= walk_end;
    if (k >= 0 && fire_kind == 0)
      mispredict_slot_count[fire_slot]++;
    if (k >= 0 && fire_kind == 1)
      exception_slot_count[fire_slot]++;
    if (withdraw_watch && k >= 0) begin
      withdraw_first = 1;
      withdraw_cut = fire_group;
      withdraw_first_payload = -1;
      foreach (model.pending[i])
        withdrawn[int'(model.pending[i].payload)] = 1;
      if (shown != null && !ren_ready)
        for (int i = 0; i < shown.count; i++)
          withdrawn[int'(shown.slot[i].payload)] = 1;
    end
    taken = model.redirect(fire_kind, fire_group, fire_slot, fire_snap);
    if (trace)
      $display("trace %0d: %s at group %0d slot %0d, %0d groups squashed, %s", now,
               fire_kind ? "exception" : "mispredict", fire_group, fire_slot, squashed - 3,
               taken ? "taken" : "ignored");
    if (manual_pending == 0 && fire_source == 0) begin
      manual_taken = taken;
      manual_done = 1;
    end
    offer.delete();
    if (fire_source == 4) begin
      stale_count++;
      if (fire_group == stale_cut)
        stale_cut_count++;
      if (taken)
        fail($sformatf("bench: the model took a redirect to group %0d in cycle 1 of an exception's recovery",
                       fire_group));
    end
    if (!taken)
      return;
    if (fire_source == 3)
      r11_count++;
    if (fire_kind == 1 && p_stale > 0 && chance(p_stale)) begin
      stale_cycle = now + 1;
      stale_cut = fire_group;
      stale_squashed = squashed - 4;
    end
    if (fire_source == 2) begin
      if (now == follow_origin + 1)
        nested_cycle1_count++;
      else if (now <= follow_walk_end)
        nested_walk_count++;
      else
        nested_after_walk_count++;
    end
    if (walking && now + squashed + 8 > bind_until)
      bind_until = now + squashed + 8;
    if (now + squashed + 6 > walk_end)
      walk_end = now + squashed + 6;
    if (now + squashed + 24 > walk_bind_until)
      walk_bind_until = now + squashed + 24;
    redirect_taken_cycle = now;
    redirect_seen = 1;
    if (p_follow > 0 && follow_depth < 3 && chance(p_follow)) begin
      follow_depth++;
      follow_origin = now;
      follow_walk_end = now + squashed;
      follow_anchor = cut;
      case (follow_mode == 0 ? pick(3) : follow_mode - 1)
        0: follow_cycle = now + 1;
        1: follow_cycle = now + 2 + pick(squashed > 4 ? squashed - 2 : 2);
        default: follow_cycle = now + squashed + 10 + pick(40);
      endcase
    end else if (follow_cycle <= now)
      follow_depth = 0;
    if (r2_armed == 1) begin
      r2_armed = 2;
      r2_expect_head = model.delta != 0;
    end
  endfunction

  // windows of nine after a window of five and one sync, by the micro-ops taken with it and by whether they took
  // four micro-ops or more
  // window n takes five micro-ops and one sync, not a trailing one, a group of at most five is taken with it, and
  // window n + 1 holds nine with the delta continued into it. window n + 1 takes four or more only when at most
  // two syncs fall among its first four, and the look-ahead of dec_ready for cycle n + 1 turns on that. while the
  // pipeline flows, both windows reach the south pins two cycles later
  function automatic void look_ahead_case(longint n);
    renamed_group window;
    renamed_group next;
    int left;
    int d;
    if (!cycle_pending.exists(n) || !cycle_pending.exists(n + 1) || !cycle_pending.exists(n + 3)
        || !cycle_south.exists(n + 2) || !cycle_south.exists(n + 3) || !cycle_offered[n + 1])
      return;
    if (bind_ready_cycle >= n - 1 || bind_resource_cycle >= n - 8 || bind_walk_cycle >= n - 8
        || redirect_taken_cycle >= n - 8 || release_cycle >= n - 8)
      return;
    window = cycle_south[n + 2];
    next = cycle_south[n + 3];
    left = cycle_pending[n] - int'(cycle_delivered[n + 3] - cycle_delivered[n]);
    d = next.slot[0].delta_before;
    if (window.count == 6 && nonsync_count(window) == 5 && !window.slot[5].sync && cycle_arrived[n] < 6
        && left + cycle_arrived[n] == 9 && d >= BAND_LOW && d <= BAND_HIGH
        && (d == 0 || model.mode_sure(MODE_STACK_EN, 1)))
      nine_after_five[cycle_arrived[n]][nonsync_count(next) >= 4]++;
  endfunction

  // one core cycle: sample at the falling edge, drive, and account for the transfers of the next rising edge
  task automatic step();
    bit fresh;
    bit ret_take;
    bit south_take;
    bit north_take;
    @(negedge core_clk);
    now++;
    if (!core_rst_n) begin
      if (dec_ready || ren_valid || ret_ready)
        fail($sformatf("transfer possible in core reset: dec_ready %0b ren_valid %0b ret_ready %0b", dec_ready,
                       ren_valid, ret_ready));
      model.cycle = now;
      model.reset();
      offer.delete();
      backlog_cycle.delete();
      backlog_pending.delete();
      backlog_delivered.delete();
      refused_cycle.delete();
      refused_pending.delete();
      refused_delivered.delete();
      cycle_pending.delete();
      cycle_delivered.delete();
      cycle_arrived.delete();
      cycle_offered.delete();
      cycle_south.delete();
      ret_offer = 0;
      follow_cycle = 0;
      stale_cycle = 0;
      drive_north();
      dec_valid = 1;
      dec_uop_valid = 6'b000001;
      ren_ready = 1;
      ret_valid = ret_junk_in_reset;
      rdr_valid = 0;
      was_in_reset = 1;
      prev_valid = 0;
      bind_resource_cycle = now;
      model.tick(now);
      ->cycle_done;
      return;
    end
    if (was_in_reset) begin
      was_in_reset = 0;
      release_cycle = now;
      awaiting_ready = 1;
      watch_first_group = 1;
      walk_end = 0;
      bind_until = 0;
      walk_bind_until = 0;
    end
    if (awaiting_ready) begin
      if (dec_ready)
        awaiting_ready = 0;
      else if (now - release_cycle > 6) begin
        fail("dec_ready not high within six cycles after the core reset ended");
        awaiting_ready = 0;
      end
    end

    // what the south pins show
    shown = ren_valid ? read_south() : null;
    fresh = ren_valid && !(prev_valid && !prev_take);
    if (prev_valid && !prev_take && !prev_flush) begin
      if (!ren_valid)
        fail("ren_valid fell without a transfer");
      else if (south_word != prev_word)
        fail("south link changed while it was held");
    end
    if (redirect_taken_cycle == now - 1) begin
      if (ren_valid)
        fail("ren_valid high in cycle 1 of a redirect");
      if (!dec_ready)
        fail("dec_ready low in cycle 1 of a redirect");
      if (ret_ready)
        fail("ret_ready high in cycle 1 of a redirect, while the recovery runs");
    end
    if (fresh)
      visible_start = now;
    check_latency(fresh);

    // bubble check: a backlog and a ready consumer leave no empty cycle
    if (bubble_check && ren_ready && !ren_valid && model.pending.size() >= 18
        && model.pending[17].accept_cycle <= now - 5 && bind_resource_cycle < now - 8
        && redirect_taken_cycle < now - 8) begin
      fail("south link idle with a backlog and ren_ready high");
    end

    // decide the inputs of this cycle
    if (offer.size() == 0 && north_mode != 0) begin
      if (north_paced) begin
        if (model.pending.size() == 0 && !(ren_valid) && (script_sizes.size() > 0 || !north_paced))
          build_offer();
      end else if (north_mode == 1 || chance(p_offer))
        build_offer();
    end
    drive_north();
    if (north_mode == 0) begin
      dec_valid = 0;
      offer.delete();
    end
    case (ready_mode)
      0: ren_ready = 1;
      1: begin
        if (ready_burst > 0)
          ready_burst--;
        else begin
          ren_ready = chance(p_ready);
          ready_burst = chance(100) ? pick(12) : 0;
        end
      end
      default: ren_ready = 0;
    endcase
    drive_retire();
    choose_redirect();
    drive_redirect();

    // transfers at the coming rising edge, in the order retire, south, north, redirect
    ret_take = ret_valid && ret_ready;
    south_take = ren_valid && ren_ready;
    north_take = dec_valid && dec_ready;
    if (ret_valid && !ret_ready)
      retire_held_cycles++;
    if (ret_take)
      take_retire();
    if (north_take) begin
      backlog_cycle.push_back(now);
      backlog_pending.push_back(model.pending.size());
      backlog_delivered.push_back(delivered_total);
    end
    if (north_logging)
      north_log[now] = {dec_valid, dec_ready};
    if (dec_valid && !dec_ready) begin
      refused_cycle.push_back(now);
      refused_pending.push_back(model.pending.size());
      refused_delivered.push_back(delivered_total);
    end
    cycle_pending[now] = model.pending.size();
    cycle_delivered[now] = delivered_total;
    cycle_arrived[now] = north_take ? offer.size() : 0;
    cycle_offered[now] = dec_valid;
    if (slot_watch) begin
      watch_cycles++;
      if (south_take) begin
        watch_slots += shown.count;
        for (int i = 0; i < shown.count; i++)
          if (shown.slot[i].sync)
            watch_syncs++;
      end
      if (!south_take || shown.count < 6) begin
        watch_short++;
        if (watch_short <= 3)
          fail($sformatf("south link carried %0d slots with groups offered every cycle and ren_ready high",
                         south_take ? shown.count : 0));
      end
    end
    if (south_take) begin
      delivered_total += nonsync_count(shown);
      if (r2_armed == 2) begin
        if (r2_expect_head && !shown.slot[0].sync)
          fail("engine off and a restored delta: no sync at the head of the first group (R2)");
        else if (r2_expect_head)
          r2_count++;
        r2_armed = 0;
      end
      for (int k = 0; k < nonsync_count(shown) && k < model.pending.size(); k++)
        if (model.pending[k].first_after_redirect && model.pending[k].stack_base)
          first_stack_after_redirect++;
      if (watch_first_group) begin
        first_group_after_reset = shown.group;
        watch_first_group = 0;
      end
      if (withdraw_first || withdrawn.size() > 0) begin
        for (int i = 0; i < shown.count; i++)
          if (!shown.slot[i].sync && withdrawn.exists(int'(shown.slot[i].payload)))
            fail($sformatf("redirect: micro-op %0d, withdrawn in cycle 0, appeared again in group %0d",
                           shown.slot[i].payload, shown.group));
        if (withdraw_first) begin
          withdraw_first = 0;
          if (shown.group != (withdraw_cut + 1) % 128)
            fail($sformatf("redirect: first new group has index %0d, expected %0d", shown.group,
                           (withdraw_cut + 1) % 128));
          for (int i = 0; i < shown.count; i++)
            if (!shown.slot[i].sync) begin
              if (shown.slot[i].payload != 24'(withdraw_first_payload))
                fail($sformatf("redirect: first new group starts with micro-op %0d, expected %0d accepted in cycle 1",
                               shown.slot[i].payload, withdraw_first_payload));
              break;
            end
        end
      end
      if (trace)
        $display("trace %0d: group %0d delivered, %0d slots", now, shown.group, shown.count);
      model.south(shown);
      cycle_south[now] = shown;
      shown.visible_cycle = visible_start;
      plan_group(shown);
      south_transfers++;
      last_south_cycle = now;
      for (int i = 0; i < shown.count; i++)
        if (shown.slot[i].sync)
          sync_slots++;
      if (window_open) begin
        if (window_first < 0)
          window_first = now;
        window_last = now;
        window_slots += shown.count;
      end
    end
    if (north_take) begin
      if (withdraw_first && now == redirect_taken_cycle + 1)
        withdraw_first_payload = int'(offer[0].payload);
      foreach (offer[i]) begin
        offer[i].accept_cycle = now;
        if (now == redirect_taken_cycle + 1 && i == 0) begin
          offer[i].first_after_redirect = 1;
          offer[i].latency_limit = RESUME_LATENCY;
        end
        model.accept(offer[i]);
      end
      offer.delete();
    end
    prev_flush = 0;
    if (fire) begin
      if (withdraw_watch && model.group_index(fire_group) >= 0) begin
        if (ren_valid && !ren_ready)
          withdraw_rounds_held++;
        if (north_take)
          withdraw_rounds_north++;
        if (south_take)
          withdraw_rounds_south++;
      end
      if (ren_valid && !ren_ready)
        held_at_redirect++;
      if (ret_take)
        retire_at_redirect++;
      take_redirect();
      prev_flush = redirect_taken_cycle == now;
    end

    // resources that may hold a group back
    if (!ren_ready)
      bind_ready_cycle = now;
    if (now <= walk_bind_until)
      bind_walk_cycle = now;
    if (now <= bind_until || model.free_count(0) < 64 || model.free_count(1) < 64 || model.snapshots_held() >= 60
        || model.inflight.size() >= 120)
      bind_resource_cycle = now;

    // a group is taken only when the window of its cycle leaves at most five micro-ops, and with the south link
    // flowing that window is on the pins two cycles later. ren_ready high from cycle n - 2 on empties the skid by
    // n - 1, so S1 loads in n - 1 and n and the window of n is counted right
    while (backlog_cycle.size() > 0 && backlog_cycle[0] + 2 <= now) begin
      longint n = backlog_cycle.pop_front();
      int left = backlog_pending.pop_front() - int'(delivered_total - backlog_delivered.pop_front());
      if (n + 2 == now && bind_ready_cycle < n - 2 && bind_resource_cycle < n - 8 && bind_walk_cycle < n - 8
          && redirect_taken_cycle < n - 8 && release_cycle < n - 8) begin
        backlog_checked++;
        if (left > backlog_most)
          backlog_most = left;
        if (left > 5)
          fail($sformatf("group taken in cycle %0d while the window of that cycle left %0d micro-ops queued", n,
                         left));
      end
    end
    // and refused only when that window leaves six or more
    while (refused_cycle.size() > 0 && refused_cycle[0] + 2 <= now) begin
      longint n = refused_cycle.pop_front();
      int left = refused_pending.pop_front() - int'(delivered_total - refused_delivered.pop_front());
      if (n + 2 == now && bind_ready_cycle < n - 2 && bind_resource_cycle < n - 8 && bind_walk_cycle < n - 8
          && redirect_taken_cycle < n - 8 && release_cycle < n - 8) begin
        refusals_checked++;
        if (left < refused_left_least)
          refused_left_least = left;
        if (left < 6) begin
          refusals_failed++;
          if (refusals_failed <= 3)
            fail($sformatf("group refused in cycle %0d while the window of that cycle left %0d micro-ops queued",
                           n, left));
        end
      end
    end
    look_ahead_case(now - 3);
    if (cycle_pending.exists(now - 3)) begin
      cycle_pending.delete(now - 3);
      cycle_delivered.delete(now - 3);
      cycle_arrived.delete(now - 3);
      cycle_offered.delete(now - 3);
    end
    if (cycle_south.exists(now - 3))
      cycle_south.delete(now - 3);

    prev_valid = ren_valid;
    prev_take = south_take;
    prev_word = south_word;
    model.tick(now);
    ->cycle_done;
  endtask

  initial begin
    wait (model != null);
    forever step();
  end

  task automatic cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // waits for a condition on the bench state, with a limit
  task automatic wait_delivered(int limit, output bit ok);
    int n = 0;
    ok = 0;
    while (n < limit) begin
      @(cycle_done);
      n++;
      if (offer.size() == 0 && model.pending.size() == 0 && !ren_valid && script_sizes.size() == 0) begin
        ok = 1;
        return;
      end
    end
  endtask

  task automatic redirect_now(bit kind, int group, int slot, int snap, output bit taken);
    manual_kind = kind;
    manual_group = group;
    manual_slot = slot;
    manual_snap = snap;
    manual_done = 0;
    manual_pending = 1;
    while (!manual_done)
      @(cycle_done);
    taken = manual_taken;
  endtask

  // stop traffic, deliver and retire everything, let the walks finish
  task automatic drain(int limit = 4000);
    int n;
    north_mode = 0;
    p_mispredict = 0;
    p_exception = 0;
    p_follow = 0;
    ready_mode = 0;
    ret_enable = 1;
    drain_mode = 1;
    n = 0;
    while ((model.pending.size() > 0 || model.inflight.size() > 0 || ren_valid || ret_offer) && n < limit) begin
      @(cycle_done);
      n++;
    end
    if (n >= limit)
      fail($sformatf("drain: %0d micro-ops and %0d groups still in flight", model.pending.size(),
                     model.inflight.size()));
    cycles(200);
    if (ren_valid)
      fail("drain: a group appeared on the south link with nothing accepted");
  endtask

  function automatic void quiet_generator();
    p_dst = 0;
    p_move = 0;
    p_branch = 0;
    p_push = 0;
    p_pop = 0;
    p_stack_load = 0;
    p_explicit = 0;
  endfunction

  function automatic void script_group(micro_op uops[$]);
    foreach (uops[i])
      script.push_back(uops[i]);
    script_sizes.push_back(uops.size());
  endfunction

  // offer one scripted group alone and return the newest group in flight once it is delivered
  task automatic deliver(micro_op uops[$], output renamed_group g);
    bit ok;
    script_group(uops);
    wait_delivered(30, ok);
    g = null;
    if (!ok || model.inflight.size() == 0)
      fail("a scripted group was not delivered within 30 cycles");
    else
      g = model.inflight[model.inflight.size() - 1];
  endtask

  // rename destinations of one file without retiring until its free list runs dry, then check for a leak
  task automatic run_dry(int f);
    bit taken;
    bit ok;
    micro_op uops[$];
    micro_op u;
    renamed_group last;
    int size;
    int remaining;
    size = 6;
    last = null;
    forever begin
      uops.delete();
      for (int i = 0; i < size; i++) begin
        u = new_uop();
        set_destination(u, 1'(f));
        if (f == 0 && u.dst_index == RSP)
          u.dst_index = 5;
        u.branch = i == size - 1;
        uops.push_back(u);
      end
      script_group(uops);
      wait_delivered(30, ok);
      if (ok) begin
        last = model.inflight[model.inflight.size() - 1];
        if (watched_tag >= 0 && f == watched_file)
          for (int i = 0; i < last.count; i++)
            if (last.slot[i].dst_valid && !last.slot[i].elim && last.slot[i].dst_file == f
                && last.slot[i].dst_tag == watched_tag && model.committed_map[f][watched_entry] == watched_tag)
              fail($sformatf("drain check: tag %0d handed out while file %0d entry %0d still maps to it",
                             watched_tag, f, watched_entry));
        if (model.snapshots_held() >= 64 || model.inflight.size() >= 127) begin
          fail("drain check: a ring filled before the free list ran dry");
          break;
        end
        continue;
      end
      if (size == 1 || last == null)
        break;
      north_mode = 0;
      redirect_now(0, last.group, branch_slot(last, 0), last.snap, taken);
      cycles(8);
      script.delete();
      script_sizes.delete();
      north_mode = 1;
      size--;
    end
    remaining = model.free_count(f);
    $display("drain check, file %0d: %0d tags handed out, %0d left free in the model", f,
             NUM_PREGS - 32 - remaining, remaining);
    if (remaining != 0)
      fail($sformatf("drain check: the free list of file %0d ran dry with %0d tags unaccounted (leak)", f,
                     remaining));
  endtask

  // drain, then rename destinations without retiring until the free list runs dry
  task automatic count_free_tags();
    micro_op uops[$];
    micro_op u;
    bit ok;
    drain();
    overwrite_all();
    north_paced = 1;
    north_mode = 1;
    ret_enable = 0;
    if (model.delta != 0) begin
      u = new_uop();
      u.src_valid[0] = 1;
      u.src_file[0] = 0;
      u.src_index[0] = RSP;
      uops.push_back(u);
      script_group(uops);
      wait_delivered(40, ok);
      ret_enable = 1;
      drain();
      north_paced = 1;
      north_mode = 1;
      ret_enable = 0;
    end
    for (int f = 0; f < 2; f++) begin
      if (model.free_count(f) != NUM_PREGS - 32)
        fail($sformatf("drain check: model holds %0d free tags in file %0d after the drain", model.free_count(f),
                       f));
      run_dry(f);
      north_mode = 0;
      script.delete();
      script_sizes.delete();
      north_paced = 0;
      drain();
      north_paced = 1;
      north_mode = 1;
      ret_enable = 0;
    end
    north_paced = 0;
    north_mode = 0;
    ret_enable = 1;
    drain_mode = 0;
  endtask

  task automatic check_counters(bit parity_zero);
    bit [31:0] value;
    int expected;
    cfg_read(ADDR_ERR_GROUP, value);
    expected = model.expected_error_group > 65535 ? 65535 : model.expected_error_group;
    if (value != expected)
      fail($sformatf("ERR_GROUP reads %0d, expected %0d", value, expected));
    cfg_read(ADDR_ERR_FREE, value);
    expected = model.expected_error_free > 65535 ? 65535 : model.expected_error_free;
    if (value != expected)
      fail($sformatf("ERR_FREE reads %0d, expected %0d", value, expected));
    if (parity_zero) begin
      cfg_read(ADDR_ERR_PARITY, value);
      if (value != 0)
        fail($sformatf("ERR_PARITY reads %0d without parity injection", value));
    end
  endtask

  function automatic void traffic_defaults();
    size_min = 6;
    size_max = 6;
    p_dst = 850;
    p_vec = 300;
    p_move = 70;
    p_cross = 100;
    p_branch = 120;
    p_push = 70;
    p_pop = 60;
    p_stack_load = 80;
    p_explicit = 45;
    explicit_gap = 4;
    any_offset = 0;
    reg_span = 32;
    north_mode = 1;
    north_paced = 0;
    p_offer = 1000;
    ready_mode = 0;
    p_ready = 1000;
    ret_enable = 1;
    drain_mode = 0;
    ret_delay_min = 16;
    ret_delay_span = 0;
    p_mispredict = 0;
    mispredict_delay = 12;
    p_exception = 0;
    p_follow = 0;
    follow_mode = 0;
    p_stale = 0;
    stream_measure = 0;
    bubble_check = 0;
    stack_first_after_redirect = 0;
  endfunction

  // both reset pins fall after time zero, so the synchronizer cells see an edge whatever their start value
  task automatic startup();
    bit [31:0] value;
    #0.5;
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    #0.2 cfg_rst_n = 1;
    #0.37 core_rst_n = 1;
    cycles(8);
    cfg_read(ADDR_CTRL, value);
    if (value != 32'h7)
      fail($sformatf("CTRL reads %08h after reset, expected 00000007", value));
  endtask

  task automatic finish_run();
    finished = 1;
    $display("north link: %0d groups taken and %0d refused checked against the micro-ops left by the window of their cycle",
             backlog_checked, refusals_checked);
    for (int a = 0; a < 6; a++)
      if (nine_after_five[a][0] + nine_after_five[a][1] > 0)
        $display("north link: %0d windows of nine after a window of five and one sync with %0d micro-ops taken, %0d of them with more than two syncs among their first four",
                 nine_after_five[a][0] + nine_after_five[a][1], a, nine_after_five[a][0]);
    if (errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d bench and %0d model errors)", errors, model.errors);
    $finish;
  endtask

  function automatic void require(bit condition, string text);
    if (!condition)
      fail($sformatf("coverage: %s", text));
  endfunction

  // runs
  task automatic run_workload();
    real figure;
    traffic_defaults();
    ret_delay_min = 20;
    window_open = 1;
    window_first = -1;
    cycles(16000);
    window_open = 0;
    figure = (window_last > window_first) ? real'(window_slots) / real'(window_last - window_first + 1) : 0.0;
    $display("workload: %0d slots in cycles %0d to %0d, %0d syncs", window_slots, window_first, window_last,
             sync_slots);
    $display("FIGURE slots_per_cycle %.3f", figure);
    if (figure < 6.0)
      fail($sformatf("throughput %.3f slots per cycle, below 6.0 (R3)", figure));
    require(sync_slots * 8 >= south_transfers, "syncs at about one per four groups");
    require(model.count_elim[0] > 0 && model.count_elim[1] > 0, "eliminated moves in both files");
    p_mispredict = 60;
    mispredict_delay = 10;
    p_exception = 4;
    cycles(1500);
    count_free_tags();
    check_counters(1);
  endtask

  task automatic run_backpressure();
    traffic_defaults();
    size_min = 1;
    north_mode = 2;
    p_offer = 700;
    ready_mode = 1;
    p_ready = 500;
    ret_delay_min = 4;
    ret_delay_span = 40;
    reg_span = 8;
    cycles(2000);
    reg_span = 32;
    // a long stall of the south link
    ready_mode = 2;
    cycles(80);
    ready_mode = 1;
    size_min = 6;
    north_mode = 1;
    p_ready = 600;
    bubble_check = 1;
    cycles(1500);
    bubble_check = 0;
    p_ready = 200;
    cycles(500);
    // redirects while the output register and skid hold groups
    p_ready = 400;
    p_branch = 200;
    p_mispredict = 200;
    mispredict_delay = 20;
    p_exception = 20;
    ret_delay_min = 20;
    ret_delay_span = 30;
    cycles(1500);
    require(south_transfers > 1500, "south transfers under backpressure");
    require(held_at_redirect >= 10, "redirects with a group held on the south link");
    withdrawn_groups();
    // pushes and pops of 1 to 8 bytes among explicit RSP accesses while the south link stalls, so that the low
    // offset bits reach every queue position behind a held window
    traffic_defaults();
    size_min = 1;
    ready_mode = 1;
    p_ready = 300;
    p_push = 300;
    p_pop = 250;
    p_explicit = 150;
    explicit_gap = 1;
    any_offset = 1;
    cycles(1000);
    any_offset = 0;
    count_free_tags();
    check_counters(1);
  endtask

  // a mispredict while the south link holds groups: they are withdrawn, and renaming restarts at g + 1 with the
  // group accepted in cycle 1
  task automatic withdrawn_groups();
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    bit taken;
    int stall;
    for (int round = 0; round < 12; round++) begin
      drain();
      traffic_defaults();
      quiet_generator();
      p_dst = 900;
      unique_payload = 1;
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;
      uops.delete();
      u = new_uop();
      set_destination(u, 0);
      uops.push_back(u);
      u = new_uop();
      u.branch = 1;
      add_source(u, 0, 0);
      uops.push_back(u);
      deliver(uops, g);
      if (g == null)
        continue;
      north_paced = 0;
      ready_mode = (round % 4 == 3) ? 0 : 2;
      stall = 1 + round;
      cycles(stall);
      withdrawn.delete();
      withdraw_watch = 1;
      redirect_now(0, g.group, 1, g.snap, taken);
      withdraw_watch = 0;
      ready_mode = 0;
      if (!taken)
        fail("redirect: mispredict on a group in flight was not taken");
      cycles(40);
      if (withdraw_first)
        fail($sformatf("redirect: no group renamed after a mispredict with %0d cycles of stall", stall));
      withdraw_first = 0;
      withdrawn.delete();
      unique_payload = 0;
    end
    $display("backpressure: %0d redirects with a group held, %0d with a north transfer and %0d with a south transfer in cycle 0",
             withdraw_rounds_held, withdraw_rounds_north, withdraw_rounds_south);
    require(withdraw_rounds_held >= 6, "redirects with groups held on the south link");
    require(withdraw_rounds_north >= 2, "redirects with a north transfer in cycle 0");
    require(withdraw_rounds_south >= 1, "redirects with a south transfer in cycle 0");
    traffic_defaults();
  endtask

  task automatic run_mispredict();
    traffic_defaults();
    p_branch = 200;
    ret_delay_min = 40;
    ret_delay_span = 40;
    p_mispredict = 250;
    mispredict_delay = 30;
    stack_first_after_redirect = 1;
    reg_span = 10;
    cycles(1500);
    reg_span = 32;
    // an older mispredict during and after the walk
    p_mispredict = 120;
    p_follow = 600;
    follow_mode = 2;
    cycles(1200);
    ret_delay_min = 120;
    follow_mode = 3;
    cycles(1500);
    for (int s = 0; s < 6; s++)
      require(mispredict_slot_count[s] >= 3, $sformatf("mispredict at slot %0d", s));
    require(nested_walk_count >= 3, "older mispredict during a walk");
    require(nested_after_walk_count >= 3, "older mispredict after a walk");
    require(first_stack_after_redirect >= 5, "stack-relative micro-op first after a redirect (R4)");
    require(resume_checked >= 10, "redirect to resume measured");
    require(retire_at_redirect >= 5, "retire accepted in the cycle of a redirect");
    count_free_tags();
    check_counters(1);
  endtask

  task automatic run_exception();
    bit taken;
    renamed_group g;
    traffic_defaults();
    ret_delay_min = 16;
    ret_delay_span = 24;
    p_exception = 60;
    p_stale = 700;
    cycles(2500);
    $display("exception: %0d %0d %0d %0d %0d %0d exceptions at slots 0 to 5", exception_slot_count[0],
             exception_slot_count[1], exception_slot_count[2], exception_slot_count[3], exception_slot_count[4],
             exception_slot_count[5]);
    for (int s = 0; s < 6; s++)
      require(exception_slot_count[s] >= 3, $sformatf("exception at slot %0d", s));
    $display("exception: %0d redirects in cycle 1 of a recovery, %0d of them naming the faulting group", stale_count,
             stale_cut_count);
    require(stale_count >= 15 && stale_cut_count >= 3, "redirect in cycle 1 of an exception's recovery");
    // exception right after a walk with retire records held
    p_exception = 0;
    p_stale = 0;
    p_branch = 200;
    for (int round = 0; round < 6; round++) begin
      ret_enable = 0;
      cycles(30);
      g = null;
      for (int k = model.inflight.size() / 3; k < model.inflight.size(); k++)
        if (model.inflight[k].snap_valid && branch_slot(model.inflight[k], 0) >= 0) begin
          g = model.inflight[k];
          break;
        end
      if (g == null)
        continue;
      redirect_now(0, g.group, branch_slot(g, 1), g.snap, taken);
      drain_mode = 1;
      ret_enable = 1;
      exception_after_accepts = 2;
      cycles(200);
      exception_after_accepts = -1;
      drain_mode = 0;
    end
    require(r11_count >= 4, "exception right after a walk with retire records held (R11)");
    require(retire_held_cycles >= 20, "retire records held during a walk");
    exceptions_beyond_rings();
    redirects_after_exception();
    count_free_tags();
    check_counters(1);
  endtask

  // an exception leaves no group in flight, so a redirect in cycle 1 of its recovery, and in the two cycles
  // after, is ignored and counted. each round renames a faulting group alone or with three groups behind it,
  // sends one to three such redirects in a row, naming the faulting group or the groups after it, and offers a
  // new group in cycle 1. without groups behind, the redirects name that new group's index, which it takes when
  // it is renamed in cycle 3. a mispredict at its branch then reads back its history records
  task automatic redirects_after_exception();
    micro_op uops[$];
    micro_op u;
    renamed_group fault;
    renamed_group first;
    renamed_group g;
    bit taken;
    bit ok;
    bit on_fault;
    int behind;
    int in_row;
    int target;
    int done;
    int errors_before;
    longint fault_cycle;
    done = 0;
    for (int round = 0; round < 12; round++) begin
      behind = (round % 2) * 3;
      in_row = 1 + (round / 2) % 3;
      on_fault = round < 6;
      errors_before = errors + model.errors;
      drain();
      cfg_write_word(ADDR_ERR_GROUP, 0);
      cfg_write_word(ADDR_ERR_FREE, 0);
      model.expected_error_group = 0;
      model.expected_error_free = 0;
      traffic_defaults();
      quiet_generator();
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;

      // the faulting group and the groups behind it
      uops.delete();
      for (int i = 0; i < 3; i++) begin
        u = new_uop();
        u.dst_valid = 1;
        u.dst_file = 1'(i == 1);
        u.dst_index = 5'(1 + 2 * i);
        uops.push_back(u);
      end
      deliver(uops, fault);
      for (int b = 0; b < behind && fault != null; b++) begin
        uops.delete();
        uops.push_back(branch_write());
        u = new_uop();
        set_destination(u, 0);
        uops.push_back(u);
        deliver(uops, g);
      end
      if (fault == null || model.inflight.size() != behind + 1) begin
        fail($sformatf("late redirects: round %0d did not start with %0d groups in flight", round, behind + 1));
        north_mode = 0;
        continue;
      end

      // the exception, then the new group in cycle 1 and the late redirects in cycles 1 to in_row
      north_mode = 0;
      redirect_now(1, fault.group, 1 + round % 2, pick(SNAPSHOTS), taken);
      if (!taken) begin
        fail($sformatf("late redirects: the exception at group %0d was not taken", fault.group));
        continue;
      end
      fault_cycle = now;
      uops.delete();
      u = new_uop();
      u.branch = 1;
      add_source(u, 0, 0);
      uops.push_back(u);
      for (int i = 0; i < 3; i++) begin
        u = new_uop();
        u.dst_valid = 1;
        u.dst_file = 1'(i == 1);
        u.dst_index = 5'(5 + i);
        uops.push_back(u);
      end
      script_group(uops);
      north_mode = 1;
      for (int c = 1; c <= in_row; c++) begin
        target = on_fault ? fault.group : (fault.group + (behind > 0 ? c : 1)) % GROUPS;
        redirect_now(1'(pick(2)), target, pick(6), pick(SNAPSHOTS), taken);
        if (taken)
          fail($sformatf("late redirects: the model took a redirect to group %0d in cycle %0d of an exception's recovery",
                         target, c));
        else if (now != redirect_taken_cycle + c)
          fail($sformatf("late redirects: a redirect came in cycle %0d of the recovery, planned %0d",
                         now - redirect_taken_cycle, c));
        // with a walk to run, each ignored redirect from cycle 2 on takes the history read port from it
        if (c >= 2 && behind > 0)
          foreach (model.pending[k])
            if (model.pending[k].first_after_redirect)
              model.pending[k].latency_limit++;
      end
      wait_delivered(40, ok);
      if (!ok || model.inflight.size() != 1) begin
        fail($sformatf("late redirects: the group accepted in cycle 1 was not renamed (round %0d)", round));
        north_mode = 0;
        continue;
      end
      first = model.inflight[0];
      if (first.count != 4 || !first.snap_valid) begin
        fail($sformatf("late redirects: group %0d not renamed as offered", first.group));
        continue;
      end

      // its records must be those written when it was renamed
      north_mode = 0;
      redirect_now(0, first.group, 0, first.snap, taken);
      if (!taken)
        fail($sformatf("late redirects: the mispredict at group %0d was not taken", first.group));
      cycles(12);
      read_maps(5, 7);
      read_maps(37, 39);
      drain();
      check_counters(1);
      if (errors + model.errors > errors_before)
        $display("late redirects: round %0d failed: exception at group %0d in cycle %0d with %0d groups behind it, then %0d redirects in a row naming %0s",
                 round, fault.group, fault_cycle, behind, in_row, on_fault ? "the faulting group" : "the groups after it");
      done++;
    end
    north_paced = 0;
    traffic_defaults();
    drain();
    read_maps(0, 63);
    $display("exception: %0d rounds of late redirects in cycles 1 to 3 of a recovery", done);
    require(done == 12, "late redirects in cycles 1 to 3 of an exception's recovery");
  endtask

  // more exceptions than either ring has entries, each on a group that took a snapshot, must leave both rings
  // empty, so groups with branches keep flowing
  task automatic exceptions_beyond_rings();
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    bit taken;
    int done;
    drain();
    traffic_defaults();
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    done = 0;
    for (int n = 0; n < 140; n++) begin
      uops.delete();
      u = new_uop();
      u.branch = 1;
      add_source(u, 0, 0);
      uops.push_back(u);
      u = new_uop();
      set_destination(u, 1'(n % 2));
      uops.push_back(u);
      deliver(uops, g);
      if (g == null || !g.snap_valid) begin
        fail($sformatf("exception: a group with a branch was not renamed after %0d exceptions on such groups", n));
        break;
      end
      redirect_now(1, g.group, n % 2, pick(64), taken);
      if (!taken)
        fail($sformatf("exception: exception %0d on the only group in flight was not taken", n));
      else
        done++;
      cycles(3);
    end
    $display("exception: %0d exceptions on groups holding a snapshot", done);
    north_paced = 0;
    traffic_defaults();
    p_branch = 200;
    cycles(300);
  endtask

  // group G holds branches in slots 1 and 3 and an eliminated move rbx <- rax in slot 4, the only extra reference
  // of rax's tag. a mispredict at slot 3 is followed one to three cycles later by a mispredict or an exception at
  // slot 1 of G. the first settlement releases slot 4 and empties the count, so a second release of slot 4 would
  // free the tag while rax still maps to it
  task automatic settled_group_redirects();
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    bit taken;
    bit second_kind;
    longint first_cycle;
    int gap;
    int shared_tag;
    int done;
    string kind_name[2] = '{"mispredict", "exception"};
    drain();
    overwrite_all();
    done = 0;
    for (int round = 0; round < 6; round++) begin
      gap = 1 + round % 3;
      second_kind = round >= 3;

      // rax takes a tag of its own, and this group retires before G
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;
      uops.delete();
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = 0;
      u.dst_index = 0;
      u.src_valid[0] = 1;
      u.src_file[0] = 0;
      u.src_index[0] = 10;
      uops.push_back(u);
      deliver(uops, g);
      drain();

      // group G, with nothing else in flight
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;
      shared_tag = model.spec_map[0][0];
      uops.delete();
      for (int i = 0; i < 6; i++) begin
        u = new_uop();
        case (i)
          1, 3: begin
            u.branch = 1;
            u.src_valid[0] = 1;
            u.src_file[0] = 0;
            u.src_index[0] = 5'(i == 1 ? 1 : 8);
          end
          4: begin
            u.move = 1;
            u.dst_valid = 1;
            u.dst_file = 0;
            u.dst_index = 3;
            u.src_valid[0] = 1;
            u.src_file[0] = 0;
            u.src_index[0] = 0;
          end
          default: begin
            u.dst_valid = 1;
            u.dst_file = 0;
            u.dst_index = 5'(i == 0 ? 1 : i == 2 ? 8 : 9);
            u.src_valid[0] = 1;
            u.src_file[0] = 0;
            u.src_index[0] = 11;
          end
        endcase
        uops.push_back(u);
      end
      deliver(uops, g);
      if (g == null || g.count != 6 || g.slot[0].sync || !g.slot[1].branch || !g.slot[3].branch || !g.slot[4].elim
          || g.slot[4].dst_tag != shared_tag || model.refs[0][shared_tag] != 2) begin
        fail($sformatf("settled group: group G not renamed as planned (slot 4 not eliminated onto tag %0d)",
                       shared_tag));
        north_mode = 0;
        continue;
      end

      // the two redirects
      north_mode = 0;
      redirect_now(0, g.group, 3, g.snap, taken);
      first_cycle = now;
      if (!taken)
        fail("settled group: the mispredict at slot 3 was not taken");
      if (gap > 1)
        cycles(gap - 1);
      redirect_now(second_kind, g.group, 1, second_kind ? pick(64) : g.snap, taken);
      if (!taken)
        fail($sformatf("settled group: the second redirect, in cycle %0d, was not taken", now - first_cycle));
      else if (now - first_cycle != gap)
        fail($sformatf("settled group: the second redirect came in cycle %0d, planned %0d", now - first_cycle, gap));
      else
        done++;

      // maps, counters and the free list once everything has drained
      drain();
      read_maps(0, 3);
      read_maps(8, 9);
      read_maps(64, 67);
      read_maps(72, 73);
      check_counters(1);
      if (model.spec_map[0][0] != shared_tag || model.committed_map[0][0] != shared_tag)
        fail($sformatf("settled group: rax no longer maps to tag %0d in the model", shared_tag));
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;
      watched_file = 0;
      watched_entry = 0;
      watched_tag = shared_tag;
      run_dry(0);
      watched_tag = -1;
      north_mode = 0;
      script.delete();
      script_sizes.delete();
      north_paced = 0;
      drain();
      $display("settled group: group %0d, %s at slot 1 in cycle %0d after the mispredict at slot 3, rax on tag %0d",
               g.group, kind_name[second_kind], gap, shared_tag);
    end
    north_paced = 0;
    traffic_defaults();
    require(done == 6, "two redirects to one group, the second in cycles 1 to 3");
  endtask

  task automatic run_nested();
    traffic_defaults();
    p_branch = 220;
    ret_delay_min = 60;
    ret_delay_span = 40;
    p_mispredict = 200;
    mispredict_delay = 40;
    p_exception = 15;
    p_stale = 300;
    p_follow = 700;
    follow_mode = 1;
    cycles(1200);
    follow_mode = 2;
    cycles(1200);
    follow_mode = 0;
    cycles(1200);
    $display("nested: %0d redirects in cycle 1 of an exception's recovery", stale_count);
    require(nested_cycle1_count >= 5, "second redirect in recovery cycle 1");
    require(nested_walk_count >= 5, "second redirect during a walk");
    settled_group_redirects();
    count_free_tags();
    check_counters(1);
  endtask

  task automatic wait_stall(int limit, output int held);
    longint last;
    int n;
    n = 0;
    last = now;
    while (n < limit) begin
      @(cycle_done);
      n++;
      if (last_south_cycle > last)
        last = last_south_cycle;
      if (now - last >= 40)
        break;
    end
    held = int'(now - last);
  endtask

  // after a core reset, integer lane l hands out the free tags l, l + 6, ... of its own share, one per group of six.
  // the first group writes registers whose reset tags the bench wants back, and its retire frees them. groups of
  // destinations then bring every share down to one tag, except the start lane and one lane two to five places
  // after it, which keep two. a group of six then leaves only those two lanes ready, and a group of two follows
  // in the next cycle
  task automatic ranks_around_dry_lanes();
    micro_op uops[$];
    micro_op u;
    int base[6];
    int target[6];
    int wanted;
    int registers[$];
    int rounds;
    int back_to_back;
    int m;
    int total;
    int left;
    int size;
    int first;
    int waited;
    bit ok;
    renamed_group g;
    rounds = 0;
    back_to_back = 0;
    for (int start = 0; start < 6; start++)
      for (int apart = 2; apart < 6; apart++) begin
        traffic_defaults();
        quiet_generator();
        north_mode = 0;
        ret_enable = 1;
        ret_delay_min = 0;
        core_reset_pulse();
        cycles(12);

        // shares after the reset, the target before the group of six, and the reset tags to free
        for (int l = 0; l < 6; l++) begin
          base[l] = 0;
          for (int t = 32; t < NUM_PREGS; t++)
            if (t % 6 == l)
              base[l]++;
          target[l] = (l == start || l == (start + apart) % 6) ? 2 : 1;
        end
        m = 0;
        for (int l = 0; l < 6; l++)
          if (base[l] - target[l] - (l < start ? 1 : 0) > m)
            m = base[l] - target[l] - (l < start ? 1 : 0);
        total = 6 * m + start;
        registers.delete();
        for (int l = 0; l < 6; l++) begin
          wanted = target[l] - base[l] + m + (l < start ? 1 : 0);
          for (int e = l; e < 32 && wanted > 0; e += 6)
            if (e != RSP) begin
              registers.push_back(e);
              wanted--;
            end
        end

        // the first group retires at once and frees the reset tags of the registers it writes
        north_mode = 1;
        north_paced = 1;
        left = total;
        while (registers.size() > 0) begin
          uops.delete();
          while (registers.size() > 0 && uops.size() < 6) begin
            u = new_uop();
            u.dst_valid = 1;
            u.dst_file = 0;
            u.dst_index = 5'(registers.pop_front());
            uops.push_back(u);
          end
          left -= uops.size();
          script_group(uops);
          wait_delivered(30, ok);
        end
        waited = 0;
        while (model.inflight.size() > 0 && waited < 100) begin
          cycles(1);
          waited++;
        end
        ret_enable = 0;

        // groups of destinations down to the target
        while (left > 0) begin
          size = left < 6 ? left : 6;
          uops.delete();
          for (int i = 0; i < size; i++) begin
            u = new_uop();
            set_destination(u, 0);
            uops.push_back(u);
          end
          left -= size;
          script_group(uops);
          wait_delivered(30, ok);
          if (!ok)
            break;
        end

        // a group of six and a group of two, back to back
        first = model.inflight.size();
        north_paced = 0;
        for (int n = 6; n >= 2; n -= 4) begin
          uops.delete();
          for (int i = 0; i < n; i++) begin
            u = new_uop();
            set_destination(u, 0);
            uops.push_back(u);
          end
          script_group(uops);
        end
        cycles(20);
        north_mode = 0;
        cycles(10);
        if (model.inflight.size() >= first + 2) begin
          g = model.inflight[first + 1];
          if (g.visible_cycle == model.inflight[first].visible_cycle + 1)
            back_to_back++;
        end
        rounds++;
      end
    $display("resources: %0d rounds with lanes left dry, %0d with the group of two renamed in the next cycle",
             rounds, back_to_back);
    traffic_defaults();
    ret_enable = 1;
    drain();
  endtask

  // the start moves past the last lane taken and keeps its place through cycles without a take, so groups of two
  // offered one at a time take the integer shares in turn. one round of six fewer than the smallest share holds
  // after a reset leaves a tag in every share, and a group of six must then rename without waiting
  task automatic lanes_taken_in_turn();
    micro_op uops[$];
    micro_op u;
    int base[6];
    int least;
    int groups;
    int left;
    int age;
    bit ok;
    renamed_group g;
    traffic_defaults();
    quiet_generator();
    north_mode = 0;
    ret_enable = 0;
    core_reset_pulse();
    cycles(12);

    // integer shares after the reset
    least = NUM_PREGS;
    for (int l = 0; l < 6; l++) begin
      base[l] = 0;
      for (int t = 32; t < NUM_PREGS; t++)
        if (t % 6 == l)
          base[l]++;
      if (base[l] < least)
        least = base[l];
    end
    groups = 3 * (least - 1);
    left = NUM_PREGS - 32 - 2 * groups;

    // groups of two destinations, one at a time
    north_mode = 1;
    north_paced = 1;
    for (int n = 0; n < groups; n++) begin
      uops.delete();
      for (int i = 0; i < 2; i++) begin
        u = new_uop();
        set_destination(u, 0);
        uops.push_back(u);
      end
      script_group(uops);
      wait_delivered(30, ok);
      if (!ok) begin
        fail($sformatf("lanes in turn: group %0d of two destinations not delivered within 30 cycles", n));
        break;
      end
    end
    if (model.free_count(0) != left)
      fail($sformatf("lanes in turn: model holds %0d free integer tags, expected %0d", model.free_count(0), left));

    // a group of six
    uops.delete();
    for (int i = 0; i < 6; i++) begin
      u = new_uop();
      set_destination(u, 0);
      uops.push_back(u);
    end
    script_group(uops);
    wait_delivered(30, ok);
    if (!ok || model.inflight.size() == 0)
      fail($sformatf("lanes in turn: a group of six integer destinations waited with %0d tags left, %s", left,
                     "at least one in every share"));
    else begin
      g = model.inflight[model.inflight.size() - 1];
      age = int'(g.visible_cycle - uops[0].accept_cycle);
      $display("resources: group of six renamed %0d cycles after its transfer with %0d integer tags left", age, left);
      if (age != 3)
        fail($sformatf("lanes in turn: a group of six integer destinations reached the south pins after %0d cycles",
                       age));
    end
    traffic_defaults();
    drain();
  endtask

  task automatic run_resources();
    bit ok;
    bit taken;
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    int held;
    int releases_before;

    ranks_around_dry_lanes();
    lanes_taken_in_turn();

    // free lists
    traffic_defaults();
    p_branch = 0;
    p_dst = 1000;
    p_move = 0;
    p_push = 0;
    p_pop = 0;
    p_stack_load = 0;
    p_explicit = 0;
    ret_enable = 0;
    wait_stall(400, held);
    if (held < 40)
      fail("free lists: renaming never waited with retire held");
    $display("resources: free lists waited with %0d and %0d tags free in the model", model.free_count(0),
             model.free_count(1));
    if (model.free_count(0) >= 64 && model.free_count(1) >= 64)
      fail("free lists: renaming waited with at least 64 free tags in both files");
    ret_enable = 1;
    cycles(150);
    require(model.pending.size() < 40, "free lists: renaming resumed");
    // retire held back far enough that the free list of one file stays nearly empty, with groups of one to six
    // destinations ranked onto whichever lanes still hold a tag
    for (int f = 0; f < 2; f++) begin
      size_min = 1;
      p_vec = f == 0 ? 0 : 1000;
      ret_delay_min = 70;
      ret_delay_span = 30;
      cycles(700);
    end
    drain();

    // snapshots
    traffic_defaults();
    quiet_generator();
    p_branch = 1000;
    ret_enable = 0;
    wait_stall(600, held);
    $display("resources: snapshot ring waited with %0d snapshots held", model.snapshots_held());
    if (model.snapshots_held() != 64)
      fail($sformatf("snapshots: renaming waited with %0d snapshots held, the ring holds 64",
                     model.snapshots_held()));
    // a mispredict while a branch group waits for a snapshot frees the younger snapshots
    if (model.inflight.size() > 10) begin
      g = model.inflight[10];
      redirect_now(0, g.group, branch_slot(g, 1), g.snap, taken);
      wait_stall(600, held);
      if (model.snapshots_held() != 64)
        fail($sformatf("snapshots: after a mispredict renaming waited with %0d snapshots held",
                       model.snapshots_held()));
    end
    drain();

    // history
    traffic_defaults();
    quiet_generator();
    ret_enable = 0;
    wait_stall(800, held);
    $display("resources: history ring waited with %0d groups in flight", model.inflight.size());
    if (model.inflight.size() != 128)
      fail($sformatf("history: renaming waited with %0d groups in flight, the ring holds 128",
                     model.inflight.size()));
    // an exception at the oldest group squashes the whole ring, so the walk is the longest there is
    if (model.inflight.size() > 0) begin
      g = model.inflight[0];
      redirect_now(1, g.group, fault_slot(g, 3), 0, taken);
      wait_stall(800, held);
      if (model.inflight.size() != 128)
        fail($sformatf("history: after an exception renaming waited with %0d groups in flight",
                       model.inflight.size()));
    end
    drain();

    // shared-tag table full, moves of many sources
    traffic_defaults();
    quiet_generator();
    p_move = 700;
    p_cross = 0;
    p_vec = 500;
    p_dst = 300;
    ret_delay_min = 60;
    cycles(600);
    require(model.count_shared_full[0] > 0 && model.count_shared_full[1] > 0, "shared-tag table full in both files");
    drain();
    overwrite_all();

    // eliminated moves squashed in one group, and retired in one group (R5)
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    for (int round = 0; round < 4; round++) begin
      bit file = round[0];
      // group A with a branch, a write of r1 and an eliminated move r2 <- r1, squashed at the branch
      uops.delete();
      u = new_uop();
      u.branch = 1;
      add_source(u, 0, 0);
      uops.push_back(u);
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 1;
      uops.push_back(u);
      u = new_uop();
      u.move = 1;
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 2;
      u.src_valid[0] = 1;
      u.src_file[0] = file;
      u.src_index[0] = 1;
      uops.push_back(u);
      deliver(uops, g);
      if (g == null)
        continue;
      if (!g.slot[2].elim && model.occupancy(file) <= 3)
        fail("R5: the move was not eliminated with the table nearly empty");
      redirect_now(0, g.group, 0, g.snap, taken);
      cycles(10);
      // the same pair in group C, squashed by the walk of a mispredict at the branch of group B
      uops.delete();
      u = new_uop();
      u.branch = 1;
      add_source(u, 0, 0);
      uops.push_back(u);
      deliver(uops, g);
      if (g == null)
        continue;
      uops.delete();
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 1;
      uops.push_back(u);
      u = new_uop();
      u.move = 1;
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 2;
      u.src_valid[0] = 1;
      u.src_file[0] = file;
      u.src_index[0] = 1;
      uops.push_back(u);
      script_group(uops);
      wait_delivered(30, ok);
      redirect_now(0, g.group, 0, g.snap, taken);
      cycles(10);
      // group D moves r2 <- r1 and group E writes r1 and r2, so E retires one tag twice
      uops.delete();
      u = new_uop();
      u.move = 1;
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 2;
      u.src_valid[0] = 1;
      u.src_file[0] = file;
      u.src_index[0] = 1;
      uops.push_back(u);
      script_group(uops);
      wait_delivered(30, ok);
      uops.delete();
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 1;
      uops.push_back(u);
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 2;
      uops.push_back(u);
      script_group(uops);
      wait_delivered(30, ok);
      releases_before = model.count_double_release;
      drain();
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;
      if (model.count_double_release == releases_before)
        fail("R5: no retire released one tag twice in a group");
    end
    north_paced = 0;

    // every table entry counts past 16 references and back (R6)
    overwrite_all();
    shared_counts(0);
    shared_counts(1);

    // six vector moves of new sources with the table room at 0 to 6
    for (int filled = 8; filled >= 2; filled--)
      vector_room(filled);
    traffic_defaults();
    cycles(300);
    count_free_tags();

    // a second round hands out again every tag that the first round took and then released
    count_free_tags();
    check_counters(1);
  endtask

  // move r(16+e) <- r(8+e), whose source tag lands in table entry e
  function automatic micro_op shared_move(bit file, int e);
    micro_op u = new_uop();
    u.move = 1;
    u.dst_valid = 1;
    u.dst_file = file;
    u.dst_index = 5'(16 + e);
    u.src_valid[0] = 1;
    u.src_file[0] = file;
    u.src_index[0] = 5'(8 + e);
    return u;
  endfunction

  // deliver moves of entry e one group at a time until the wanted number is eliminated
  task automatic shared_moves(bit file, int e, int size, int wanted);
    micro_op uops[$];
    renamed_group g;
    int moves;
    int tries;
    moves = 0;
    tries = 0;
    while (moves < wanted && tries < 2 * wanted) begin
      uops.delete();
      for (int i = 0; i < size; i++)
        uops.push_back(shared_move(file, e));
      deliver(uops, g);
      tries++;
      if (g != null)
        for (int i = 0; i < g.count; i++)
          if (g.slot[i].elim)
            moves++;
    end
    require(moves >= wanted, $sformatf("%0d eliminated moves of one source in file %0d, entry %0d", wanted, file, e));
  endtask

  // entries 0 to 6 take 18 references each in turn and are retired. entry 7 can only grow once entry 0 has been
  // freed, because no move is eliminated while the table has no free entry
  task automatic shared_counts(bit file);
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    for (int e = 0; e < 7; e++)
      shared_moves(file, e, e < 6 ? 2 : 1, 18);
    shared_moves(file, 7, 1, 1);
    drain();

    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    uops.delete();
    for (int i = 0; i < 2; i++) begin
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 5'(i == 0 ? 16 : 8);
      uops.push_back(u);
    end
    deliver(uops, g);
    ret_enable = 1;
    cycles(40);
    ret_enable = 0;
    shared_moves(file, 7, 1, 17);
    north_paced = 0;
    drain();
  endtask

  // move v(24 + n % 8) <- v(n), the source tag of each n a table entry of its own
  function automatic micro_op room_move(int n);
    micro_op u = new_uop();
    u.move = 1;
    u.dst_valid = 1;
    u.dst_file = 1;
    u.dst_index = 5'(24 + n % 8);
    u.src_valid[0] = 1;
    u.src_file[0] = 1;
    u.src_index[0] = 5'(n);
    return u;
  endfunction

  // fill the vector table with single moves, then offer a group of six moves of new sources. the model checks
  // the table capacity, the tags handed out and the map, and the maps are also read back over the register port
  task automatic vector_room(int filled);
    micro_op uops[$];
    renamed_group g;
    int occupied;
    int eliminated;
    overwrite_all();
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    for (int first = 0; first < filled; first += 6) begin
      uops.delete();
      for (int n = first; n < filled && n < first + 6; n++)
        uops.push_back(room_move(n));
      deliver(uops, g);
    end
    occupied = model.occupancy(1);
    require(occupied == filled, $sformatf("%0d vector shared tags before six new moves, expected %0d", occupied, filled));

    uops.delete();
    for (int n = filled; n < filled + 6; n++)
      uops.push_back(room_move(n));
    deliver(uops, g);
    eliminated = 0;
    if (g != null)
      for (int i = 0; i < g.count; i++)
        if (g.slot[i].elim)
          eliminated++;
    if (occupied + eliminated > SHARED_ENTRIES)
      fail($sformatf("%0d moves eliminated with %0d of %0d vector table entries taken", eliminated, occupied,
                     SHARED_ENTRIES));
    cycles(5);
    read_maps(32, 63);
    north_paced = 0;
    drain();
    read_maps(32, 63);
    read_maps(96, 127);
  endtask

  // write every register but RSP once, so that no eliminated move still shares a tag
  task automatic overwrite_all();
    micro_op uops[$];
    micro_op u;
    bit ok;
    north_mode = 1;
    north_paced = 1;
    for (int f = 0; f < 2; f++)
      for (int e = 0; e < 32; e += 4) begin
        uops.delete();
        for (int i = e; i < e + 4; i++)
          if (f == 1 || i != RSP) begin
            u = new_uop();
            u.dst_valid = 1;
            u.dst_file = 1'(f);
            u.dst_index = 5'(i);
            uops.push_back(u);
          end
        script_group(uops);
        wait_delivered(30, ok);
      end
    north_paced = 0;
    drain();
  endtask

  function automatic micro_op stack_push();
    micro_op u = new_uop();
    stack_access(u, -8);
    add_source(u, 1, 0);
    return u;
  endfunction

  function automatic micro_op rsp_read();
    micro_op u = new_uop();
    add_source(u, 0, 0);
    u.src_valid[1] = 1;
    u.src_file[1] = 0;
    u.src_index[1] = RSP;
    set_destination(u, 0);
    return u;
  endfunction

  // one group per string, p for a push and e for an explicit RSP read, or the letters of letter_uop. with stall
  // set, ren_ready is low in that cycle after the one that takes the first group
  task automatic offer_patterns(string groups[$], bit letters = 0, int stall = 0);
    micro_op uops[$];
    micro_op first;
    bit ok;
    north_mode = 0;
    wait_delivered(200, ok);
    foreach (groups[g]) begin
      uops.delete();
      foreach (groups[g][i])
        if (letters)
          uops.push_back(letter_uop(groups[g][i]));
        else
          uops.push_back(groups[g][i] == "e" ? rsp_read() : stack_push());
      if (g == 0)
        first = uops[0];
      script_group(uops);
    end
    north_mode = 1;
    if (stall > 0) begin
      while (first.accept_cycle == 0)
        @(cycle_done);
      cycles(stall - 1);
      ready_mode = 2;
      cycles(1);
      ready_mode = 0;
    end
    while (script_sizes.size() > 0 || offer.size() > 0)
      @(cycle_done);
    north_mode = 0;
    wait_delivered(200, ok);
    if (!ok)
      fail("scripted stack groups not delivered within 200 cycles");
  endtask

  // from an empty queue, a window of six pushes leaves four micro-ops that need two syncs while a full group
  // arrives, so the window of the next cycle takes only four and the group offered then must wait
  task automatic window_after_plain_window();
    int checked;
    string reset_delta[$];
    string groups[$];
    reset_delta = '{"e"};
    groups = '{"pepepe", "pepppp", "pppppp", "pppepe", "pppppp", "pppppp"};
    for (int round = 0; round < 4; round++) begin
      offer_patterns(reset_delta);
      checked = backlog_checked;
      offer_patterns(groups);
      require(backlog_checked >= checked + 6, "backlog checked on every scripted group");
    end
  endtask

  // micro-ops by letter: p push, x push of RSP, o pop, e explicit RSP read through source 0, q plain integer
  // micro-op
  function automatic micro_op letter_uop(byte letter);
    micro_op u;
    case (letter)
      "p": u = stack_push();
      "x": begin
        u = stack_push();
        u.src_index[1] = RSP;
      end
      "o": begin
        u = new_uop();
        stack_access(u, 8);
        set_destination(u, 0);
      end
      "e": begin
        u = new_uop();
        u.src_valid[0] = 1;
        u.src_file[0] = 0;
        u.src_index[0] = RSP;
        set_destination(u, 0);
      end
      default: begin
        u = new_uop();
        add_source(u, 0, 0);
        set_destination(u, 0);
      end
    endcase
    return u;
  endfunction

  function automatic renamed_group group_showing(micro_op u, output int slot);
    foreach (model.inflight[k])
      for (int i = 0; i < model.inflight[k].count; i++)
        if (model.inflight[k].slot[i].uop == u) begin
          slot = i;
          return model.inflight[k];
        end
    slot = -1;
    return null;
  endfunction

  // four groups that each need a sync before an explicit read raise the queue to ten micro-ops, and pushes then
  // take the delta below the band. window n - 1 takes six pushes and leaves a pop, a push, an explicit read and a
  // push. window n holds a head sync, those four (the read comes at delta 0 and needs no sync) and the first
  // micro-op of the group taken in n - 1, so it leaves five and the group offered in cycle n must be taken
  task automatic head_sync_window();
    string reset_delta[$];
    string groups[$];
    micro_op stream[$];
    micro_op uops[$];
    renamed_group previous;
    renamed_group current;
    longint first;
    longint n;
    int slot;
    int checked;
    int failed;
    bit ok;
    bit planned;
    traffic_defaults();
    quiet_generator();
    ret_delay_min = 60;
    reset_delta = '{"e"};
    offer_patterns(reset_delta);
    groups = '{"peqqqq", "peqqqq", "peqqqq", "peqqqq"};
    repeat (10)
      groups.push_back("pppppp");
    groups.push_back("ppopep");
    repeat (3)
      groups.push_back("qqqqqq");
    foreach (groups[g]) begin
      uops.delete();
      foreach (groups[g][i]) begin
        uops.push_back(letter_uop(groups[g][i]));
        stream.push_back(uops[i]);
      end
      script_group(uops);
    end
    north_log.delete();
    checked = refusals_checked;
    failed = refusals_failed;
    north_logging = 1;
    north_mode = 1;
    while (script_sizes.size() > 0 || offer.size() > 0)
      @(cycle_done);
    north_mode = 0;
    wait_delivered(100, ok);
    north_logging = 0;
    if (refusals_failed > failed)
      fail($sformatf("head sync window: %0d of %0d groups refused while the window of their cycle left fewer than six micro-ops",
                     refusals_failed - failed, refusals_checked - checked));

    // the run-up as planned: one group taken every cycle, six pushes in window n - 1, the head sync in window n
    first = stream[0].accept_cycle;
    n = first + 16;
    planned = ok;
    for (int g = 1; g < 16 && planned; g++)
      if (stream[6 * g].accept_cycle != first + g) begin
        fail($sformatf("head sync window: run-up group %0d taken in cycle %0d, planned %0d", g,
                       stream[6 * g].accept_cycle, first + g));
        planned = 0;
      end
    previous = group_showing(stream[80], slot);
    if (planned && (previous == null || slot != 0 || previous.count != 6 || previous.visible_cycle != n + 1)) begin
      fail("head sync window: window n - 1 not on the south pins as six pushes in cycle n + 1");
      planned = 0;
    end
    for (int i = 0; planned && i < 6; i++)
      if (previous.slot[i].sync || previous.slot[i].uop != stream[80 + i]) begin
        fail($sformatf("head sync window: slot %0d of window n - 1 not as planned", i));
        planned = 0;
      end
    current = group_showing(stream[86], slot);
    if (planned && (current == null || slot != 1 || current.count != 6 || !current.slot[0].sync
                    || current.visible_cycle != n + 2)) begin
      fail("head sync window: window n not on the south pins as a head sync and five micro-ops in cycle n + 2");
      planned = 0;
    end
    for (int i = 1; planned && i < 6; i++)
      if (current.slot[i].sync || current.slot[i].uop != stream[85 + i]) begin
        fail($sformatf("head sync window: slot %0d of window n not as planned", i));
        planned = 0;
      end

    if (planned) begin
      if (!north_log.exists(n) || !north_log[n][1])
        fail($sformatf("head sync window: bench offered no group in cycle %0d", n));
      else if (!north_log[n][0])
        fail($sformatf("head sync window: dec_ready low in cycle %0d with a group offered, while the window of that cycle, a head sync and five micro-ops, left five (group taken in cycle %0d)",
                       n, stream[96].accept_cycle));
      $display("stack: head sync window in cycle %0d with delta %0d before it, the group offered then taken in cycle %0d",
               n, current.slot[0].delta_before, stream[96].accept_cycle);
    end
    north_log.delete();
  endtask

  // windows of five micro-ops and one sync raise the queue, and the last of them leaves nine for the next window
  // together with the group taken in its cycle: four left and five taken, five left and four taken, or, after
  // ren_ready was low for one cycle and S1 held its window, nine left and none taken. kept plain, the next window
  // takes six and the group offered with it must be taken. kept as three pushes of RSP behind a push, it takes
  // three and leaves six, and that group must wait
  task automatic nine_after_five_case(string groups[$], int taken, bit plain, int stall = 0);
    string reset_delta[$];
    int counted;
    reset_delta = '{"e"};
    offer_patterns(reset_delta);
    counted = nine_after_five[taken][plain];
    offer_patterns(groups, 1, stall);
    require(nine_after_five[taken][plain] > counted,
            $sformatf("window of nine after a window of five and one sync with %0d micro-ops taken, %s", taken,
                      plain ? "plain" : "three syncs among its first four"));
  endtask

  task automatic nine_after_five_window();
    traffic_defaults();
    quiet_generator();
    for (int round = 0; round < 2; round++) begin
      nine_after_five_case('{"peqqqq", "peqqqq", "peqqqq", "peqqqq", "qqqqq", "qqqqqq", "qqqqqq"}, 5, 1);
      nine_after_five_case('{"peqqqq", "peqqqq", "peqqqp", "epxxxq", "qqqqq", "qqqqqq", "qqqqqq"}, 5, 0);
      nine_after_five_case('{"peqqqp", "eqqqpe", "qqqpeq", "qqpeqq", "qqqqqq", "qqqq", "qqqqqq", "qqqqqq"}, 4, 1);
      nine_after_five_case('{"peqqqp", "eqqqpe", "qqqpeq", "qqpeqq", "pxxxqq", "qqqq", "qqqqqq", "qqqqqq"}, 4, 0);
      nine_after_five_case('{"qqqqqq", "qqqqqq", "qqqqqq", "peqqqp", "eqqqpe", "qqqqqq", "qqqqqq", "qqqqqq",
                             "qqqqqq"}, 0, 1, 5);
      nine_after_five_case('{"qqqqqq", "qqqqqq", "qqqqqq", "peqqqp", "eqqqpe", "qqpxxx", "qqqqqq", "qqqqqq",
                             "qqqqqq"}, 0, 0, 5);
    end
  endtask

  // with the engine off and most micro-ops pushing or popping, nearly every current starts with a head sync and
  // takes five micro-ops. the queue grows until a group is refused, and every cycle must still carry six slots
  task automatic head_sync_every_window();
    int checked;
    int failed;
    bit ok;
    traffic_defaults();
    north_mode = 0;
    wait_delivered(200, ok);
    write_ctrl(4'h3);
    cycles(20);
    quiet_generator();
    p_push = 600;
    p_pop = 300;
    p_dst = 850;
    ret_delay_min = 10;
    checked = refusals_checked;
    failed = refusals_failed;
    refused_left_least = 99;
    north_mode = 1;
    cycles(20);
    watch_cycles = 0;
    watch_short = 0;
    watch_slots = 0;
    watch_syncs = 0;
    slot_watch = 1;
    cycles(1500);
    slot_watch = 0;
    north_mode = 0;
    wait_delivered(100, ok);
    $display("stack: engine off, %0d slots and %0d syncs in %0d cycles (%.3f and %.3f per cycle), %0d cycles with fewer than six slots",
             watch_slots, watch_syncs, watch_cycles, real'(watch_slots) / real'(watch_cycles),
             real'(watch_syncs) / real'(watch_cycles), watch_short);
    $display("stack: engine off, %0d refused groups checked, the fewest micro-ops left by the window of their cycle %0d",
             refusals_checked - checked, refused_left_least);
    if (watch_short > 0)
      fail($sformatf("engine off: the south link carried fewer than six slots in %0d of %0d cycles", watch_short,
                     watch_cycles));
    if (refusals_failed > failed)
      fail($sformatf("engine off: %0d of %0d groups refused while the window of their cycle left fewer than six micro-ops",
                     refusals_failed - failed, refusals_checked - checked));
    require(watch_syncs * 10 >= watch_cycles * 8, "head syncs in at least four of five windows with the engine off");
    require(refusals_checked - checked >= 100, "groups refused with the engine off");
    write_ctrl(4'h7);
    cycles(20);
  endtask

  task automatic run_stack();
    int pushes;
    traffic_defaults();
    // overflow band, low end
    quiet_generator();
    p_push = 900;
    p_dst = 500;
    cycles(400);
    pushes = model.count_sync_head;
    require(pushes >= 3, "head syncs at the low end of the band");
    // high end
    quiet_generator();
    p_pop = 900;
    cycles(400);
    require(model.count_sync_head >= pushes + 3, "head syncs at the high end of the band");
    // explicit large adjustments among pushes and pops
    traffic_defaults();
    p_push = 250;
    p_pop = 200;
    p_explicit = 120;
    explicit_gap = 3;
    cycles(800);
    // pushes alternating with explicit RSP reads, two syncs in every window, then the same stream with a plain
    // micro-op now and then, so that windows of five micro-ops leave the queue at every count before the next group
    quiet_generator();
    p_explicit = 1000;
    explicit_gap = 1;
    stream_measure = 1;
    stream_latency_max = 0;
    for (int mix = 0; mix < 3; mix++) begin
      p_push = 1000 - 75 * mix;
      cycles(300);
    end
    stream_measure = 0;
    $display("stack: pushes alternating with explicit RSP reads, longest latency %0d cycles", stream_latency_max);
    require(stream_latency_max > 0, "alternating stream measured");
    window_after_plain_window();
    $display("stack: backlog checked on %0d groups, at most %0d micro-ops left by the window", backlog_checked,
             backlog_most);
    traffic_defaults();
    cycles(300);
    require(model.count_sync_explicit > 100, "syncs before explicit accesses");
    head_sync_window();
    nine_after_five_window();
    head_sync_every_window();
    count_free_tags();
    check_counters(1);
  endtask

  task automatic run_modes();
    bit ok;
    bit taken;
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    bit [3:0] value;
    int elim_before[2];
    traffic_defaults();
    p_move = 200;
    p_push = 150;
    p_pop = 120;
    for (int round = 0; round < 14; round++) begin
      value = {1'b0, 3'(pick(8))};
      if (round == 0)
        value = 4'h0;
      write_ctrl(value);
      elim_before[0] = model.count_elim[0];
      elim_before[1] = model.count_elim[1];
      cycles(150 + pick(100));
      if (value[0] && model.count_elim[0] == elim_before[0])
        fail("modes: no integer move eliminated with ELIM_INT set");
      if (value[1] && model.count_elim[1] == elim_before[1])
        fail("modes: no vector move eliminated with ELIM_VEC set");
    end
    write_ctrl(4'h7);
    cycles(50);

    // engine off with pushes in flight, then a redirect to before the sync (R2)
    for (int round = 0; round < 4; round++) begin
      drain();
      north_mode = 1;
      north_paced = 1;
      ret_enable = 0;
      uops.delete();
      u = new_uop();
      u.src_valid[0] = 1;
      u.src_file[0] = 0;
      u.src_index[0] = RSP;
      uops.push_back(u);
      script_group(uops);
      wait_delivered(30, ok);
      uops.delete();
      for (int i = 0; i < 4; i++) begin
        u = new_uop();
        stack_access(u, i < 3 ? -8 : 0);
        if (i < 3)
          add_source(u, 1, 0);
        else begin
          u.branch = 1;
          u.stack_base = 0;
          u.src_index[0] = 0;
        end
        uops.push_back(u);
      end
      deliver(uops, g);
      if (g == null)
        continue;
      write_ctrl(4'h3);
      cycles(16);
      uops.delete();
      u = new_uop();
      set_destination(u, 0);
      uops.push_back(u);
      script_group(uops);
      wait_delivered(30, ok);
      r2_armed = 1;
      redirect_now(0, g.group, branch_slot(g, 0), g.snap, taken);
      uops.delete();
      u = new_uop();
      set_destination(u, 1);
      uops.push_back(u);
      script_group(uops);
      wait_delivered(30, ok);
      write_ctrl(4'h7);
      north_paced = 0;
      traffic_defaults();
      p_move = 200;
      cycles(100);
    end
    require(r2_count >= 4, "sync at the head after a redirect restored a delta with the engine off (R2)");
    count_free_tags();
    check_counters(1);
  endtask

  task automatic run_parity();
    bit [31:0] value;
    bit taken;
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    traffic_defaults();
    p_branch = 200;
    ret_delay_min = 40;
    ret_delay_span = 20;
    write_ctrl(4'hf);
    cycles(30);
    p_mispredict = 300;
    mispredict_delay = 20;
    cycles(800);
    drain();
    cfg_read(ADDR_ERR_PARITY, value);
    $display("parity: ERR_PARITY %0d after injection", value);
    if (value == 0)
      fail("parity: no error counted after reads of words written with inverted parity");

    // a mispredict uses ten snapshot words and six records, so repeating it saturates the counter
    cfg_write_word(ADDR_ERR_PARITY, 0);
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    u = new_uop();
    u.branch = 1;
    add_source(u, 0, 0);
    uops.push_back(u);
    u = new_uop();
    set_destination(u, 1);
    uops.push_back(u);
    deliver(uops, g);
    north_mode = 0;
    north_paced = 0;
    if (g != null) begin
      for (int n = 0; n < 3; n++)
        redirect_now(0, g.group, 0, g.snap, taken);
      cycles(10);
      cfg_read(ADDR_ERR_PARITY, value);
      if (value != 48)
        fail($sformatf("parity: ERR_PARITY reads %0d after three mispredicts on words with inverted parity, expected 48",
                       value));
      for (int n = 0; n < 4100; n++)
        redirect_now(0, g.group, 0, g.snap, taken);
      cycles(10);
      cfg_read(ADDR_ERR_PARITY, value);
      if (value != 32'hffff)
        fail($sformatf("parity: ERR_PARITY reads %0d after 65648 errors, expected to saturate at 65535", value));
    end
    ret_enable = 1;
    drain();
    write_ctrl(4'h7);
    cfg_write_word(ADDR_ERR_PARITY, 0);
    cfg_read(ADDR_ERR_PARITY, value);
    if (value != 0)
      fail($sformatf("parity: ERR_PARITY reads %0d after a clearing write", value));
    traffic_defaults();
    p_branch = 200;
    ret_delay_min = 40;
    ret_delay_span = 20;
    p_mispredict = 300;
    mispredict_delay = 20;
    cycles(800);
    count_free_tags();
    check_counters(1);
  endtask

  task automatic read_maps(int first, int last);
    bit [31:0] value;
    int expected;
    for (int a = first; a <= last; a++) begin
      cfg_read(8'h80 + 8'(a), value);
      expected = a[6] ? model.committed_map[a[5]][a[4:0]] : model.spec_map[a[5]][a[4:0]];
      if (value != expected)
        fail($sformatf("MAP %0s file %0d entry %0d reads %0d, expected %0d", a[6] ? "committed" : "speculative",
                       a[5], a[4:0], value, expected));
    end
  endtask

  function automatic micro_op branch_write();
    micro_op u = new_uop();
    set_destination(u, 1);
    u.branch = 1;
    return u;
  endfunction

  task automatic retire_oldest();
    ret_target = model.inflight[0];
    ret_offer = 1;
    while (ret_offer)
      @(cycle_done);
  endtask

  task automatic ring_redirect(bit kind, int group, bit in_flight);
    renamed_group g;
    int k;
    bit taken;
    k = model.group_index(group % GROUPS);
    g = k >= 0 ? model.inflight[k] : null;
    if ((k >= 0) != in_flight)
      fail($sformatf("bench: group %0d is %0sin flight", group % GROUPS, k >= 0 ? "" : "not "));
    if (in_flight && g != null)
      redirect_now(0, g.group, branch_slot(g, 0), g.snap, taken);
    else
      redirect_now(kind, group % GROUPS, pick(6), pick(SNAPSHOTS), taken);
    if (taken != in_flight)
      fail($sformatf("bench: redirect to group %0d %0s by the model", group % GROUPS, taken ? "taken" : "ignored"));
    cycles(3);
  endtask

  // the ring holds groups base + 4 to base + 11, so its head sits inside a block of eight indices and its tail in
  // the next block. redirects name every place around both ends, the groups just below the head included, which
  // have retired. mispredicts then move the tail back over the block boundary. any redirect the block takes
  // wrongly shows up in the group index of the next group, in the maps or in ERR_GROUP
  task automatic redirects_around_ring(int base);
    micro_op uops[$];
    renamed_group g;
    bit [31:0] value;
    int errors_before;
    errors_before = model.expected_error_group;
    north_mode = 1;
    north_paced = 1;
    drain_mode = 0;
    ret_enable = 0;
    while (model.next_group != base) begin
      uops.delete();
      uops.push_back(branch_write());
      deliver(uops, g);
      if (g == null)
        return;
      retire_oldest();
    end
    for (int n = 0; n < 12; n++) begin
      uops.delete();
      uops.push_back(branch_write());
      deliver(uops, g);
      if (g == null)
        return;
    end
    repeat (4)
      retire_oldest();
    require(model.inflight.size() == 8 && model.inflight[0].group == (base + 4) % GROUPS,
            $sformatf("ring holds groups %0d to %0d before the redirects", (base + 4) % GROUPS, (base + 11) % GROUPS));

    // not in flight, below the head and from the tail on
    for (int n = 0; n < 4; n++)
      ring_redirect(1'(n), base + n, 0);
    ring_redirect(0, base + GROUPS - 1, 0);
    ring_redirect(1, base + GROUPS - 8, 0);
    ring_redirect(0, base + 12, 0);
    ring_redirect(1, base + 13, 0);
    ring_redirect(0, base + 15, 0);
    ring_redirect(1, base + 16, 0);
    ring_redirect(0, base + 64, 0);
    read_maps(0, 63);

    // mispredicts at the tail, across the block boundary and at the head, with the squashed groups named after
    ring_redirect(0, base + 11, 1);
    ring_redirect(0, base + 8, 1);
    cycles(10);
    for (int n = 9; n < 12; n++)
      ring_redirect(1'(n), base + n, 0);
    ring_redirect(0, base + 7, 1);
    cycles(10);
    ring_redirect(0, base + 8, 0);
    ring_redirect(1, base + 3, 0);
    ring_redirect(0, base + 4, 1);
    cycles(10);
    ring_redirect(0, base + 5, 0);
    ring_redirect(1, base + 6, 0);
    ring_redirect(0, base + 3, 0);
    read_maps(0, 63);

    // the next group takes index base + 5
    uops.delete();
    uops.push_back(branch_write());
    deliver(uops, g);
    cfg_read(ADDR_ERR_GROUP, value);
    if (value != model.expected_error_group || model.expected_error_group - errors_before != 19)
      fail($sformatf("ERR_GROUP reads %0d after redirects around the ring, expected %0d (%0d new)", value,
                     model.expected_error_group, 19));
    drain();
    check_counters(0);
  endtask

  function automatic int free_tag_of(int file);
    for (int t = NUM_PREGS - 1; t >= 32; t--)
      if (model.refs[file][t] == 0)
        return t;
    return -1;
  endfunction

  task automatic expect_free_count(int expected, string text);
    bit [31:0] value;
    cycles(12);
    cfg_read(ADDR_ERR_FREE, value);
    $display("regport: ERR_FREE reads %0d after %s", value, text);
    if (model.expected_error_free != expected)
      fail($sformatf("bench: the model counted %0d releases of free tags after %s, expected %0d",
                     model.expected_error_free, text, expected));
    if (value != expected)
      fail($sformatf("ERR_FREE reads %0d after %s, expected %0d", value, text, expected));
    cfg_write_word(ADDR_ERR_FREE, 0);
    model.expected_error_free = 0;
  endtask

  // the oldest group retires with its own two slots and three more that rewrite committed entries with the tags
  // they hold and release: a free integer tag once and a free vector tag twice, one free integer tag three times,
  // or the old tag of the group's own slot 0 again and a free integer tag once. the old tag is not free at the
  // start of the cycle, so its second release frees nothing more and is not counted
  task automatic free_tags_in_retire(int variant);
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    int int_tag;
    int vec_tag;
    int old_tag;
    drain();
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    for (int f = 0; f < 2; f++) begin
      u = new_uop();
      u.dst_valid = 1;
      u.dst_file = 1'(f);
      u.dst_index = 5'(5 + 2 * f);
      uops.push_back(u);
    end
    deliver(uops, g);
    north_mode = 0;
    north_paced = 0;
    if (g == null)
      return;
    int_tag = free_tag_of(0);
    vec_tag = free_tag_of(1);
    old_tag = g.slot[0].old_tag;
    case (variant)
      0: begin
        retire_extra(0, 12, model.committed_map[0][12], int_tag);
        retire_extra(1, 13, model.committed_map[1][13], vec_tag);
        retire_extra(1, 14, model.committed_map[1][14], vec_tag);
      end
      1: begin
        for (int e = 12; e < 15; e++)
          retire_extra(0, e, model.committed_map[0][e], int_tag);
      end
      default: begin
        if (model.refs[0][old_tag] != 1)
          fail($sformatf("bench: old tag %0d of the retired slot has %0d references, expected 1", old_tag,
                         model.refs[0][old_tag]));
        retire_extra(0, 12, model.committed_map[0][12], old_tag);
        retire_extra(0, 13, model.committed_map[0][13], int_tag);
      end
    endcase
    retire_oldest();
    case (variant)
      0: expect_free_count(3, $sformatf("a retire releasing free integer tag %0d in one slot and free vector tag %0d in two",
                                        int_tag, vec_tag));
      1: expect_free_count(3, $sformatf("a retire releasing free integer tag %0d in three slots", int_tag));
      default: expect_free_count(1, $sformatf("a retire releasing its own old tag %0d in a second slot and free integer tag %0d once",
                                              old_tag, int_tag));
    endcase
  endtask

  // the retire of the oldest group and a mispredict at slot 0 of the next come in one cycle. the last group writes
  // r1 and eliminates r2 <- r1 and r3 <- r1, and the retire also releases r1's new tag in three slots, which frees
  // it while that group still holds it. the mispredict then releases the free tag three times, in the settlement
  // of the cut group when the moves follow its branch, or in one step of the walk when they come a group later
  task automatic freed_tag_released(bit file, bit walk);
    micro_op uops[$];
    micro_op u;
    renamed_group oldest;
    renamed_group cut;
    renamed_group last;
    bit taken;
    int k;
    int shared_tag;
    drain();
    overwrite_all();
    north_mode = 1;
    north_paced = 1;
    ret_enable = 0;
    u = new_uop();
    add_source(u, 0, 0);
    uops.push_back(u);
    deliver(uops, oldest);
    uops.delete();
    u = new_uop();
    u.branch = 1;
    add_source(u, 0, 0);
    uops.push_back(u);
    if (walk) begin
      deliver(uops, cut);
      uops.delete();
    end
    u = new_uop();
    u.dst_valid = 1;
    u.dst_file = file;
    u.dst_index = 1;
    add_source(u, 0, file);
    uops.push_back(u);
    for (int i = 2; i < 4; i++) begin
      u = new_uop();
      u.move = 1;
      u.dst_valid = 1;
      u.dst_file = file;
      u.dst_index = 5'(i);
      u.src_valid[0] = 1;
      u.src_file[0] = file;
      u.src_index[0] = 1;
      uops.push_back(u);
    end
    deliver(uops, last);
    if (!walk)
      cut = last;
    north_mode = 0;
    north_paced = 0;
    k = walk ? 0 : 1;
    if (oldest == null || cut == null || last == null || model.inflight.size() != (walk ? 3 : 2) || !cut.snap_valid
        || cut.slot[0].sync || last.count != k + 3 || last.slot[k].elim || !last.slot[k + 1].elim
        || !last.slot[k + 2].elim || last.slot[k + 1].dst_tag != last.slot[k].dst_tag
        || last.slot[k + 2].dst_tag != last.slot[k].dst_tag || model.refs[file][last.slot[k].dst_tag] != 3) begin
      fail($sformatf("free releases: %0s case not renamed as planned (two moves eliminated onto r1's new tag)",
                     walk ? "walk" : "settlement"));
      drain();
      return;
    end
    shared_tag = last.slot[k].dst_tag;
    for (int e = 12; e < 15; e++)
      retire_extra(file, e, model.committed_map[file][e], shared_tag);
    ret_target = oldest;
    ret_offer = 1;
    redirect_now(0, cut.group, 0, cut.snap, taken);
    if (!taken || ret_offer || last_ret_accept != now)
      fail("bench: the retire and the mispredict were not taken in one cycle");
    expect_free_count(3, $sformatf("%0s releasing %0s tag %0d in three slots, freed by the retire of its cycle 0",
                                   walk ? "a walk step" : "the settlement of a cut group",
                                   file ? "vector" : "integer", shared_tag));
    drain();
  endtask

  task automatic free_releases();
    traffic_defaults();
    drain();
    overwrite_all();
    cfg_write_word(ADDR_ERR_FREE, 0);
    model.expected_error_free = 0;
    free_tags_in_retire(0);
    free_tags_in_retire(1);
    free_tags_in_retire(2);
    freed_tag_released(0, 0);
    freed_tag_released(1, 1);
    traffic_defaults();
  endtask

  task automatic run_regport();
    micro_op uops[$];
    micro_op u;
    renamed_group g;
    bit [31:0] value;
    bit [31:0] answer;
    bit ok;
    bit taken;
    int entry;
    int free_tag;
    int old_value;
    // reset values of both maps
    for (int n = 0; n < 12; n++) begin
      entry = pick(128);
      cfg_read(8'h80 + 8'(entry), value);
      if (value != entry % 32)
        fail($sformatf("MAP %0s file %0d entry %0d reads %0d after reset", entry >= 64 ? "committed" : "speculative",
                       (entry / 32) % 2, entry % 32, value));
    end

    traffic_defaults();
    ret_delay_min = 200;
    cycles(300);
    north_mode = 0;
    ret_enable = 0;
    cycles(40);
    read_maps(0, 63);
    drain();
    read_maps(64, 127);

    // CTRL, STATUS and unused addresses
    write_ctrl(4'h5);
    cfg_read(ADDR_CTRL, value);
    if (value != 32'h5)
      fail($sformatf("CTRL reads %08h after writing 5", value));
    write_ctrl(4'h7);
    cfg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %08h when quiet, expected bit 0 set and bit 1 clear", value));
    for (int i = 0; i < 4; i++) begin
      bit [7:0] addr;
      addr = i == 0 ? 8'h05 : i == 1 ? 8'h10 : i == 2 ? 8'h40 : 8'h7f;
      cfg_write_word(addr, 32'hffff_ffff);
      cfg_read(addr, value);
      if (value != 0)
        fail($sformatf("unused address %02h reads %08h", addr, value));
    end

    // ERR_GROUP from retires and redirects that name no group in flight
    ret_enable = 0;
    drain_mode = 0;
    north_mode = 1;
    north_paced = 1;
    uops.delete();
    u = new_uop();
    set_destination(u, 0);
    u.branch = 1;
    uops.push_back(u);
    deliver(uops, g);
    if (g == null) begin
      finish_run();
      return;
    end
    redirect_now(0, (g.group + 40) % 128, 0, g.snap, taken);
    if (taken)
      fail("bench: redirect to a group not in flight was taken by the model");
    redirect_now(1, (g.group + 90) % 128, 2, 0, taken);
    cycles(10);
    for (int n = 0; n < 3; n++) begin
      ret_offer = 1;
      ret_target = new();
      ret_target.group = (g.group + 1 + n) % 128;
      ret_target.count = 0;
      ret_enable = 1;
      while (ret_offer)
        @(cycle_done);
    end
    cycles(10);
    cfg_read(ADDR_ERR_GROUP, value);
    if (value != 5)
      fail($sformatf("ERR_GROUP reads %0d after five bad group numbers, expected 5", value));
    if (model.expected_error_group != 5)
      fail("bench: model did not count five bad group numbers");

    // ERR_FREE from a retire that releases a free tag
    free_tag = -1;
    for (int t = NUM_PREGS - 1; t >= 32 && free_tag < 0; t--)
      if (model.refs[1][t] == 0)
        free_tag = t;
    ret_enable = 0;
    cycles(4);
    retire_extra(1, 9, model.committed_map[1][9], free_tag);
    ret_enable = 1;
    drain_mode = 1;
    cycles(20);
    drain();
    check_counters(0);
    cfg_write_word(ADDR_ERR_GROUP, 0);
    cfg_write_word(ADDR_ERR_FREE, 0);
    model.expected_error_group = 0;
    model.expected_error_free = 0;
    check_counters(0);

    // redirects around the head and tail of the history ring, once inside the indices and once across their wrap
    redirects_around_ring((model.next_group + 7) / 8 * 8 % GROUPS);
    redirects_around_ring(120);

    // STATUS bit 1 while a reclaim walk runs
    traffic_defaults();
    p_branch = 200;
    ret_enable = 0;
    cycles(60);
    g = null;
    foreach (model.inflight[k])
      if (g == null && model.inflight[k].snap_valid && branch_slot(model.inflight[k], 0) >= 0)
        g = model.inflight[k];
    if (g == null || model.inflight.size() - model.group_index(g.group) < 40)
      fail("bench: no long walk for the STATUS check");
    else begin
      fork
        redirect_now(0, g.group, branch_slot(g, 0), g.snap, taken);
        begin
          @(cycle_done);
          cfg_read(ADDR_STATUS, value);
        end
      join
      if (value[1:0] != 2'b11)
        fail($sformatf("STATUS reads %08h while a reclaim walk runs, expected bits 0 and 1 set", value));
    end

    // core reset at each phase of a readback (R9)
    for (int phase = 0; phase < 8; phase++) begin
      traffic_defaults();
      cycles(40);
      north_mode = 0;
      ret_enable = 0;
      cycles(20);
      entry = -1;
      for (int e = 31; e >= 0 && entry < 0; e--)
        if (model.spec_map[0][e] != e)
          entry = e;
      if (entry < 0)
        entry = 3;
      old_value = model.spec_map[0][entry];
      fork
        begin
          cfg_access(0, 8'h80 + 8'(entry), 0, answer, ok);
        end
        begin
          @(negedge cfg_clk);
          #(5.0 * phase + 0.1);
          core_rst_n = 0;
          #0.02;
          if (dec_ready || ren_valid || ret_ready)
            fail("transfer possible right after core_rst_n fell");
          cycles(12 + pick(10));
          #(pick(1000) / 1000.0 * core_period);
          core_rst_n = 1;
        end
      join
      if (!ok)
        fail($sformatf("R9: readback of entry %0d did not complete across a core reset (phase %0d)", entry, phase));
      else if (answer != old_value && answer != entry)
        fail($sformatf("R9: readback of entry %0d across a core reset (phase %0d) returned %0d, neither %0d nor the reset value",
                       entry, phase, answer, old_value));
      cycles(10);
      cfg_read(8'h80 + 8'(entry), value);
      if (value != entry)
        fail($sformatf("MAP entry %0d reads %0d after a core reset", entry, value));
    end
    free_releases();
    traffic_defaults();
    cycles(200);
    count_free_tags();
    check_counters(0);
  endtask

  task automatic core_reset_pulse();
    #(pick(1000) / 1000.0 * core_period);
    core_rst_n = 0;
    #0.01;
    if (dec_ready || ren_valid || ret_ready)
      fail("transfer possible right after core_rst_n fell");
    cycles(3 + pick(8));
    #(pick(1000) / 1000.0 * core_period);
    core_rst_n = 1;
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit ok;
    int accepted;
    traffic_defaults();
    p_mispredict = 100;
    p_exception = 10;
    ret_delay_min = 12;
    ret_delay_span = 20;
    ret_junk_in_reset = 1;
    for (int round = 0; round < 8; round++) begin
      cycles(150 + pick(200));
      fork
        core_reset_pulse();
        begin
          cfg_read(ADDR_CTRL, value);
          if (value != 32'h7)
            fail($sformatf("CTRL reads %08h during a core reset", value));
        end
      join
      // the first cycle with dec_ready high carries a group
      accepted = 0;
      while (!(dec_ready && dec_valid) && accepted < 10) begin
        @(cycle_done);
        accepted++;
      end
      cycles(8);
      if (watch_first_group)
        fail("no group delivered after a core reset");
      else if (first_group_after_reset != 0)
        fail($sformatf("first group after a core reset has index %0d", first_group_after_reset));
    end
    ret_junk_in_reset = 0;

    // a map read issued well inside a long core reset is answered only after the reset
    cycles(100);
    fork
      begin
        #(pick(1000) / 1000.0 * core_period);
        core_rst_n = 0;
        cycles(400);
        core_rst_n = 1;
      end
      begin
        cycles(40);
        watch_reset_answer = 1;
        cfg_access(0, 8'h80 + 8'd13, 0, value, ok);
        watch_reset_answer = 0;
        if (!ok)
          fail("map read issued in a core reset never completed");
        else if (value != 13)
          fail($sformatf("map read issued in a core reset returned %0d, expected the reset value 13", value));
      end
    join
    served_once();
    cycles(200);
    count_free_tags();
    check_counters(1);
  endtask

  function automatic int bits_apart(int a, int b);
    return $countones(32'(a) ^ 32'(b));
  endfunction

  // a core reset swept over the answer of a MAP read; a request served before the reset answers with its first data
  task automatic served_once();
    bit [31:0] value;
    bit [31:0] answer;
    bit ok;
    int file;
    int entry;
    int old_value;
    int apart;
    int strict;
    real answer_by;
    real offset;
    for (int round = 0; round < 18; round++) begin
      traffic_defaults();
      cycles(80 + pick(40));
      north_mode = 0;
      ret_enable = 0;
      cycles(30);
      file = 0;
      entry = 0;
      apart = -1;
      for (int f = 0; f < 2; f++)
        for (int e = 0; e < 32; e++)
          if (bits_apart(model.spec_map[f][e], e) > apart) begin
            apart = bits_apart(model.spec_map[f][e], e);
            file = f;
            entry = e;
          end
      old_value = model.spec_map[file][entry];

      // reference read, started on an odd cfg_clk edge like the read below, so both see one clock phase
      @(negedge cfg_clk);
      while (cfg_edges[0])
        @(negedge cfg_clk);
      cfg_access(0, 8'h80 + 8'(32 * file + entry), 0, value, ok);
      if (!ok || value != old_value)
        fail($sformatf("served once: reference read of MAP file %0d entry %0d gave %0d, expected %0d", file, entry,
                       value, old_value));
      // two synchronizer flops on cfg_clk put the core's answer at least 15 ns before the edge that sees cfg_ack
      answer_by = cfg_ack_time - cfg_req_time - 15.0;
      offset = answer_by - 20.0 + 2.0 * round;
      cycles(4);
      @(negedge cfg_clk);
      while (cfg_edges[0])
        @(negedge cfg_clk);
      fork
        cfg_access(0, 8'h80 + 8'(32 * file + entry), 0, answer, ok);
        begin
          @(posedge cfg_req);
          #(offset);
          core_rst_n = 0;
          cycles(3 + pick(2));
          #(pick(1000) / 1000.0 * core_period);
          core_rst_n = 1;
        end
      join
      strict = offset >= answer_by;
      if (!ok)
        fail($sformatf("served once: MAP read did not complete across a core reset %.1f ns after the request", offset));
      else if (strict && answer != old_value)
        fail($sformatf("served once: core reset %.1f ns after the request, after the core answered, and the MAP read of file %0d entry %0d returned %0d, not the value %0d served before the reset",
                       offset, file, entry, answer, old_value));
      else if (!strict && answer != old_value && answer != entry)
        fail($sformatf("served once: core reset %.1f ns after the request, MAP read of file %0d entry %0d returned %0d, neither %0d nor the reset value %0d",
                       offset, file, entry, answer, old_value, entry));
      $display("served once: file %0d entry %0d (%0d bits from reset), reset %.1f ns after the request, answer by %.1f ns, read %0d, before the reset %0d",
               file, entry, apart, offset, answer_by, answer, old_value);
      cycles(10);
    end
    require(apart >= 4, "MAP entry far from its reset value for the served-once sweep");
  endtask

  task automatic run_cfg_reset();
    bit [31:0] answer;
    bit ok;
    bit [31:0] value;
    int entry;
    traffic_defaults();
    p_move = 150;
    p_push = 120;
    cycles(100);
    for (int round = 0; round < 8; round++) begin
      write_ctrl(4'(pick(8)));
      cycles(60);
      fork
        begin
          cfg_access(0, 8'h80 + 8'(pick(128)), 0, answer, ok);
        end
        begin
          @(negedge cfg_clk);
          #(3.0 * round + 0.7);
          cfg_rst_n = 0;
          model.mode_begin(3'h7);
          #0.02;
          if (cfg_ack)
            fail("cfg_ack high right after cfg_rst_n fell");
          repeat (2 + pick(3)) @(negedge cfg_clk);
          #(pick(9) + 0.4);
          cfg_rst_n = 1;
          cfg_req = 0;
        end
      join
      model.mode_settle(now + 30);
      // access in the first cycle after the reset
      cfg_read(ADDR_CTRL, value);
      if (value != 32'h7)
        fail($sformatf("CTRL reads %08h after a register port reset", value));
      north_mode = 0;
      cycles(30);
      entry = pick(32);
      cfg_read(8'h80 + 8'(entry), value);
      if (value != model.spec_map[0][entry])
        fail($sformatf("MAP integer entry %0d reads %0d after a register port reset, expected %0d", entry, value,
                       model.spec_map[0][entry]));
      cfg_read(8'ha0 + 8'(entry), value);
      if (value != model.spec_map[1][entry])
        fail($sformatf("MAP vector entry %0d reads %0d after a register port reset, expected %0d", entry, value,
                       model.spec_map[1][entry]));
      north_mode = 1;
      cycles(50);
    end
    cycles(100);
    count_free_tags();
    check_counters(1);
  endtask

  // watchdog
  initial begin
    #(200_000.0);
    if (!finished) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  initial begin
    errors = 0;
    finished = 0;
    now = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'hbf58_476d_1ce4_e5b9);
    if (rng == 0)
      rng = 1;
    scan_en = 0;
    scan_in = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    dec_valid = 0;
    ren_ready = 0;
    ret_valid = 0;
    rdr_valid = 0;
    core_rst_n = 1;
    cfg_rst_n = 1;
    was_in_reset = 1;
    prev_valid = 0;
    prev_take = 0;
    prev_flush = 0;
    redirect_taken_cycle = -100;
    bind_ready_cycle = -100;
    bind_resource_cycle = -100;
    bind_until = 0;
    bind_walk_cycle = -100;
    walk_bind_until = 0;
    walk_end = 0;
    last_ret_accept = -100;
    last_south_cycle = 0;
    uop_number = 0;
    since_explicit = 0;
    ret_offer = 0;
    ret_extra_count = 0;
    watch_first_group = 0;
    first_group_after_reset = -1;
    follow_anchor = null;
    follow_origin = 0;
    follow_walk_end = 0;
    manual_pending = 0;
    manual_done = 0;
    exception_after_accepts = -1;
    fault_rotor = 0;
    follow_cycle = 0;
    follow_depth = 0;
    stale_cycle = 0;
    stale_cut = 0;
    stale_squashed = 0;
    stale_count = 0;
    stale_cut_count = 0;
    window_open = 0;
    south_transfers = 0;
    sync_slots = 0;
    r2_armed = 0;
    r2_count = 0;
    r11_count = 0;
    retire_held_cycles = 0;
    ret_junk_in_reset = 0;
    redirect_seen = 0;
    nested_cycle1_count = 0;
    nested_walk_count = 0;
    nested_after_walk_count = 0;
    watched_file = 0;
    watched_entry = 0;
    watched_tag = -1;
    first_stack_after_redirect = 0;
    resume_checked = 0;
    held_at_redirect = 0;
    retire_at_redirect = 0;
    watch_reset_answer = 0;
    release_cycle = 0;
    awaiting_ready = 0;
    visible_start = 0;
    ready_burst = 0;
    stream_latency_max = 0;
    north_logging = 0;
    refusals_checked = 0;
    refusals_failed = 0;
    refused_left_least = 99;
    foreach (nine_after_five[a, t])
      nine_after_five[a][t] = 0;
    slot_watch = 0;
    watch_cycles = 0;
    watch_short = 0;
    watch_slots = 0;
    watch_syncs = 0;
    unique_payload = 0;
    withdraw_watch = 0;
    withdraw_first = 0;
    withdraw_cut = 0;
    withdraw_first_payload = -1;
    withdraw_rounds_held = 0;
    withdraw_rounds_north = 0;
    withdraw_rounds_south = 0;
    cfg_req_time = 0;
    cfg_ack_time = 0;
    cfg_edges = 0;
    cfg_prev_rdata = 0;
    window_first = -1;
    window_last = 0;
    window_slots = 0;
    r2_expect_head = 0;
    manual_kind = 0;
    manual_group = 0;
    manual_slot = 0;
    manual_snap = 0;
    manual_taken = 0;
    ret_target = null;
    shown = null;
    prev_word = 0;
    cfg_prev_ack = 0;
    cfg_prev_req = 0;
    for (int s = 0; s < 6; s++) begin
      mispredict_slot_count[s] = 0;
      exception_slot_count[s] = 0;
    end
    traffic_defaults();
    north_mode = 0;
    model = new(NUM_PREGS);
    startup();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "mispredict": run_mispredict();
      "exception": run_exception();
      "nested": run_nested();
      "resources": run_resources();
      "stack": run_stack();
      "modes": run_modes();
      "parity": run_parity();
      "regport": run_regport();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

`timescale 1ns/1ps

package garda_ren_model_pkg;

  localparam int GROUPS = 128;
  localparam int SNAPSHOTS = 64;
  localparam int SHARED_ENTRIES = 8;
  localparam int BAND_LOW = -464;
  localparam int BAND_HIGH = 463;
  localparam int RSP = 4;

  // mode bits as in CTRL
  localparam int MODE_ELIM_INT = 0;
  localparam int MODE_ELIM_VEC = 1;
  localparam int MODE_STACK_EN = 2;

  class micro_op;
    bit src_valid[3];
    bit src_file[3];
    bit [4:0] src_index[3];
    bit dst_valid;
    bit dst_file;
    bit [4:0] dst_index;
    bit move;
    bit branch;
    bit stack_base;
    int offset;
    bit [23:0] disp;
    bit [23:0] payload;
    longint accept_cycle;
    int latency_limit;
    bit first_after_redirect;
    int number;

    function new();
      for (int j = 0; j < 3; j++) begin
        src_valid[j] = 0;
        src_file[j] = 0;
        src_index[j] = 0;
      end
      dst_valid = 0;
      dst_file = 0;
      dst_index = 0;
      move = 0;
      branch = 0;
      stack_base = 0;
      offset = 0;
      disp = 0;
      payload = 0;
      accept_cycle = 0;
      latency_limit = 5;
      first_after_redirect = 0;
      number = 0;
    endfunction

    // an explicit access reads or writes RSP other than through the stack-relative base
    function bit explicit_rsp();
      for (int j = 0; j < 3; j++)
        if (src_valid[j] && !src_file[j] && src_index[j] == RSP && !(j == 0 && stack_base))
          return 1;
      return dst_valid && !dst_file && dst_index == RSP;
    endfunction

    function bit eligible_move();
      return move && dst_valid && src_valid[0] && src_file[0] == dst_file;
    endfunction
  endclass

  class renamed_slot;
    bit sync;
    bit src_valid[3];
    bit src_file[3];
    int src_tag[3];
    bit dst_valid;
    bit dst_file;
    bit [4:0] dst_index;
    int dst_tag;
    int old_tag;
    bit elim;
    bit branch;
    bit [23:0] disp;
    bit [23:0] payload;
    bit live;
    int delta_before;
    int delta_after;
    micro_op uop;
  endclass

  class renamed_group;
    int group;
    bit snap_valid;
    int snap;
    int count;
    renamed_slot slot[6];
    int map_before[2][32];
    longint visible_cycle;
    longint retire_cycle;
    int plan_kind;
    int plan_slot;
    longint plan_cycle;
    int last_kept;

    function new();
      for (int i = 0; i < 6; i++)
        slot[i] = new();
      group = 0;
      snap_valid = 0;
      snap = 0;
      count = 0;
      visible_cycle = 0;
      retire_cycle = 0;
      plan_kind = -1;
      plan_slot = 0;
      plan_cycle = 0;
      last_kept = 5;
    endfunction

    function bit has_branch();
      for (int i = 0; i < count; i++)
        if (!slot[i].sync && slot[i].branch)
          return 1;
      return 0;
    endfunction
  endclass

  class garda_ren_model;
    int num_pregs;
    longint cycle;
    int errors;
    int quiet_errors;

    // architectural state
    int spec_map[2][32];
    int committed_map[2][32];
    int refs[2][512];
    int delta;
    micro_op pending[$];
    renamed_group inflight[$];
    int next_group;
    int next_snap;
    int snap_head;

    // mode bits and their change windows
    bit mode_value[3];
    bit mode_old[3];
    longint mode_until[3];

    // shared-tag table occupancy per cycle, for the must-eliminate check
    int occupancy_history[2][1024];
    longint occupancy_since;
    longint quiet_from;

    // expected error counters
    int expected_error_group;
    int expected_error_free;
    bit emptied_now[int];

    // statistics
    int count_sync_head;
    int count_sync_explicit;
    int count_elim[2];
    int count_moves[2];
    int count_shared_full[2];
    int count_double_release;
    micro_op consumed[$];

    function new(int pregs);
      num_pregs = pregs;
      errors = 0;
      quiet_errors = 0;
      cycle = 0;
      for (int b = 0; b < 3; b++) begin
        mode_value[b] = 1;
        mode_old[b] = 1;
        mode_until[b] = 0;
      end
      count_sync_head = 0;
      count_sync_explicit = 0;
      count_double_release = 0;
      for (int f = 0; f < 2; f++) begin
        count_elim[f] = 0;
        count_moves[f] = 0;
        count_shared_full[f] = 0;
      end
      expected_error_group = 0;
      expected_error_free = 0;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL cycle %0d model: %s", cycle, text);
    endfunction

    function void reset();
      for (int f = 0; f < 2; f++) begin
        for (int e = 0; e < 32; e++) begin
          spec_map[f][e] = e;
          committed_map[f][e] = e;
        end
        for (int t = 0; t < 512; t++)
          refs[f][t] = (t < 32) ? 1 : 0;
        for (int c = 0; c < 1024; c++)
          occupancy_history[f][c] = 0;
      end
      delta = 0;
      pending.delete();
      inflight.delete();
      next_group = 0;
      next_snap = 0;
      snap_head = 0;
      occupancy_since = cycle;
      quiet_from = cycle + 20;
      expected_error_group = 0;
      expected_error_free = 0;
      // the mode synchronizers restart, so either value may apply for a while
      for (int b = 0; b < 3; b++) begin
        mode_old[b] = !mode_value[b];
        mode_until[b] = cycle + 24;
      end
    endfunction

    // mode changes
    function void mode_begin(bit [2:0] value);
      for (int b = 0; b < 3; b++) begin
        if (value[b] != mode_value[b]) begin
          mode_old[b] = mode_value[b];
          mode_value[b] = value[b];
        end
        if (mode_old[b] != mode_value[b])
          mode_until[b] = 64'h7fff_ffff_ffff;
      end
    endfunction

    function void mode_settle(longint deadline);
      for (int b = 0; b < 3; b++)
        if (mode_until[b] > deadline)
          mode_until[b] = deadline;
    endfunction

    function bit mode_may(int b, bit v);
      return mode_value[b] == v || (cycle <= mode_until[b] && mode_old[b] == v);
    endfunction

    function bit mode_sure(int b, bit v);
      return mode_value[b] == v && (cycle > mode_until[b] || mode_old[b] == v);
    endfunction

    // tag bookkeeping
    function int free_count(int file);
      int n = 0;
      for (int t = 0; t < num_pregs; t++)
        if (refs[file][t] == 0)
          n++;
      return n;
    endfunction

    function int occupancy(int file);
      int n = 0;
      for (int t = 0; t < num_pregs; t++)
        if (refs[file][t] > 1)
          n++;
      return n;
    endfunction

    function int snapshots_held();
      int n = 0;
      foreach (inflight[k])
        if (inflight[k].snap_valid)
          n++;
      return n;
    endfunction

    // the releases of one retire, one settlement or one walk step share a cycle
    function void begin_releases();
      emptied_now.delete();
    endfunction

    // a release counts in ERR_FREE when its tag was free at the start of the cycle, not when an earlier release
    // of the same cycle emptied it
    function void release_tag(int file, int tag);
      if (tag < 0 || tag >= num_pregs) begin
        fail($sformatf("release of tag %0d out of range", tag));
        return;
      end
      if (refs[file][tag] == 0) begin
        if (!emptied_now.exists(512 * file + tag))
          expected_error_free++;
        return;
      end
      refs[file][tag]--;
      if (refs[file][tag] == 0)
        emptied_now[512 * file + tag] = 1;
    endfunction

    function int group_index(int group);
      foreach (inflight[k])
        if (inflight[k].group == group)
          return k;
      return -1;
    endfunction

    function void accept(micro_op u);
      pending.push_back(u);
    endfunction

    function bit [23:0] fold(bit [23:0] disp, int d);
      bit [23:0] extended;
      extended = 24'(d);
      return disp + extended;
    endfunction

    function bit quiet_table(int file, longint since);
      longint from;
      int worst;
      if (cycle < quiet_from)
        return 0;
      from = since - 8;
      if (from < occupancy_since)
        return 0;
      if (cycle - from >= 1000)
        return 0;
      worst = occupancy(file);
      for (longint c = from; c <= cycle; c++)
        if (occupancy_history[file][c % 1024] > worst)
          worst = occupancy_history[file][c % 1024];
      return worst + 6 <= SHARED_ENTRIES;
    endfunction

    // one renamed group taken from the south link
    function void south(renamed_group g);
      bit head_need;
      bit head_allow;
      bit explicit_need;
      micro_op next;
      renamed_slot s;
      int d;
      int file;
      int tag;
      longint oldest_accept;
      int errors_before;
      string text;
      bit written[2][32];

      errors_before = errors;
      text = "";
      for (int k = 0; k < 8 && k < pending.size(); k++)
        text = {text, $sformatf(" %0d:%06h", pending[k].number, pending[k].payload)};
      consumed.delete();
      for (int f = 0; f < 2; f++)
        for (int e = 0; e < 32; e++)
          written[f][e] = 0;
      if (g.group != next_group)
        fail($sformatf("group index %0d, expected %0d", g.group, next_group));
      next_group = (g.group + 1) % GROUPS;
      if (g.count == 0)
        fail("group with no valid slot");
      for (int f = 0; f < 2; f++)
        for (int e = 0; e < 32; e++)
          g.map_before[f][e] = spec_map[f][e];
      oldest_accept = pending.size() > 0 ? pending[0].accept_cycle : cycle;

      for (int i = 0; i < g.count; i++) begin
        s = g.slot[i];
        d = delta;
        head_need = 0;
        head_allow = 0;
        if (i == 0) begin
          head_need = d < BAND_LOW || d > BAND_HIGH || (mode_sure(MODE_STACK_EN, 0) && d != 0);
          head_allow = d < BAND_LOW || d > BAND_HIGH || (mode_may(MODE_STACK_EN, 0) && d != 0);
        end
        next = pending.size() > 0 ? pending[0] : null;
        explicit_need = next != null && next.explicit_rsp() && d != 0;
        s.delta_before = d;
        s.live = 0;

        if (s.sync) begin
          if (!explicit_need && !head_allow)
            fail($sformatf("group %0d slot %0d: sync where no rule asks for one (delta %0d)", g.group, i, d));
          if (head_need || head_allow)
            count_sync_head++;
          else
            count_sync_explicit++;
          if (!s.src_valid[0] || s.src_file[0] || s.src_valid[1] || s.src_valid[2])
            fail($sformatf("group %0d slot %0d: sync sources wrong", g.group, i));
          else if (s.src_tag[0] != spec_map[0][RSP])
            fail($sformatf("group %0d slot %0d: sync source tag %0d, expected %0d", g.group, i, s.src_tag[0],
                           spec_map[0][RSP]));
          if (!s.dst_valid || s.dst_file || s.dst_index != RSP) begin
            fail($sformatf("group %0d slot %0d: sync destination wrong", g.group, i));
            s.dst_valid = 1;
            s.dst_file = 0;
            s.dst_index = RSP;
          end
          if (s.disp != 24'(d))
            fail($sformatf("group %0d slot %0d: sync displacement %0h, expected %0h", g.group, i, s.disp, 24'(d)));
          if (s.payload != 0 || s.branch || s.elim)
            fail($sformatf("group %0d slot %0d: sync payload, branch or elim not zero", g.group, i));
          if (s.old_tag != spec_map[0][RSP])
            fail($sformatf("group %0d slot %0d: sync old tag %0d, expected %0d", g.group, i, s.old_tag,
                           spec_map[0][RSP]));
          s.old_tag = spec_map[0][RSP];
          s.elim = 0;
          allocate(0, s.dst_tag, g.group, i);
          spec_map[0][RSP] = s.dst_tag;
          written[0][RSP] = 1;
          delta = 0;
          s.delta_after = 0;
          s.live = 1;
          continue;
        end

        if (next == null) begin
          fail($sformatf("group %0d slot %0d: micro-op that was never accepted", g.group, i));
          g.count = i;
          break;
        end
        if (head_need)
          fail($sformatf("group %0d: no sync at the head with delta %0d", g.group, d));
        if (explicit_need)
          fail($sformatf("group %0d slot %0d: no sync before an explicit RSP access with delta %0d", g.group, i, d));
        void'(pending.pop_front());
        s.uop = next;
        consumed.push_back(next);

        // pass-through fields
        if (s.payload != next.payload)
          fail($sformatf("group %0d slot %0d: payload %0h, expected %0h (micro-op %0d)", g.group, i, s.payload,
                         next.payload, next.number));
        if (s.branch != next.branch)
          fail($sformatf("group %0d slot %0d: branch flag %0b, expected %0b", g.group, i, s.branch, next.branch));
        if (next.stack_base) begin
          if (s.disp != fold(next.disp, d))
            fail($sformatf("group %0d slot %0d: folded displacement %0h, expected %0h (delta %0d)", g.group, i,
                           s.disp, fold(next.disp, d), d));
        end else if (s.disp != next.disp)
          fail($sformatf("group %0d slot %0d: displacement %0h, expected %0h", g.group, i, s.disp, next.disp));

        // sources with in-group bypass
        for (int j = 0; j < 3; j++) begin
          if (s.src_valid[j] != next.src_valid[j]) begin
            fail($sformatf("group %0d slot %0d: source %0d valid %0b, expected %0b", g.group, i, j, s.src_valid[j],
                           next.src_valid[j]));
            continue;
          end
          if (!next.src_valid[j])
            continue;
          if (s.src_file[j] != next.src_file[j])
            fail($sformatf("group %0d slot %0d: source %0d file wrong", g.group, i, j));
          tag = spec_map[next.src_file[j]][next.src_index[j]];
          if (s.src_tag[j] != tag)
            fail($sformatf("group %0d slot %0d: source %0d (file %0d entry %0d) tag %0d, expected %0d", g.group, i,
                           j, next.src_file[j], next.src_index[j], s.src_tag[j], tag));
        end

        // destination
        if (s.dst_valid != next.dst_valid)
          fail($sformatf("group %0d slot %0d: destination valid %0b, expected %0b", g.group, i, s.dst_valid,
                         next.dst_valid));
        if (next.eligible_move())
          count_moves[next.dst_file]++;
        if (next.dst_valid) begin
          file = next.dst_file;
          if (s.dst_file != next.dst_file || s.dst_index != next.dst_index)
            fail($sformatf("group %0d slot %0d: destination file/entry %0d/%0d, expected %0d/%0d", g.group, i,
                           s.dst_file, s.dst_index, next.dst_file, next.dst_index));
          if (s.old_tag != spec_map[file][next.dst_index])
            fail($sformatf("group %0d slot %0d: old tag %0d, expected %0d", g.group, i, s.old_tag,
                           spec_map[file][next.dst_index]));
          s.dst_file = next.dst_file;
          s.dst_index = next.dst_index;
          s.old_tag = spec_map[file][next.dst_index];
          if (s.elim) begin
            if (!next.eligible_move())
              fail($sformatf("group %0d slot %0d: eliminated a slot that is no eligible move", g.group, i));
            else if (!mode_may(file == 0 ? MODE_ELIM_INT : MODE_ELIM_VEC, 1))
              fail($sformatf("group %0d slot %0d: eliminated a move with the mode bit of file %0d clear", g.group,
                             i, file));
            tag = next.src_valid[0] ? spec_map[next.src_file[0]][next.src_index[0]] : -1;
            if (s.dst_tag != tag)
              fail($sformatf("group %0d slot %0d: eliminated move tag %0d, source tag %0d", g.group, i, s.dst_tag,
                             tag));
            if (tag >= 0) begin
              refs[file][tag]++;
              s.dst_tag = tag;
            end
            count_elim[file]++;
          end else begin
            // a move whose source an earlier slot of the group writes may stay renamed
            if (next.eligible_move() && mode_sure(file == 0 ? MODE_ELIM_INT : MODE_ELIM_VEC, 1)
                && quiet_table(file, oldest_accept) && !written[next.src_file[0]][next.src_index[0]])
              fail($sformatf("group %0d slot %0d: eligible move %0d/%0d <- %0d/%0d renamed normally with %0d shared tags",
                             g.group, i, file, next.dst_index, next.src_file[0], next.src_index[0], occupancy(file)));
            allocate(file, s.dst_tag, g.group, i);
          end
          spec_map[file][next.dst_index] = s.dst_tag;
          written[file][next.dst_index] = 1;
          s.live = 1;
        end else if (s.elim)
          fail($sformatf("group %0d slot %0d: elim set on a slot without destination", g.group, i));

        delta = d + next.offset;
        if (delta < -512 || delta > 511)
          fail($sformatf("delta %0d left its 10-bit range", delta));
        s.delta_after = delta;
      end

      if (errors > errors_before && errors_before < 40) begin
        $display("  group %0d as seen, delta before %0d:", g.group, g.slot[0].delta_before);
        for (int i = 0; i < g.count; i++)
          $display("    slot %0d sync %0b payload %06h dst %0b %0d/%0d tag %0d old %0d elim %0b disp %06h", i,
                   g.slot[i].sync, g.slot[i].payload, g.slot[i].dst_valid, g.slot[i].dst_file, g.slot[i].dst_index,
                   g.slot[i].dst_tag, g.slot[i].old_tag, g.slot[i].elim, g.slot[i].disp);
        $display("  next micro-ops expected (number:payload):%s", text);
      end

      // shared-tag table capacity
      for (int f = 0; f < 2; f++)
        if (occupancy(f) > SHARED_ENTRIES)
          fail($sformatf("group %0d: %0d shared tags in file %0d, the table holds %0d", g.group, occupancy(f), f,
                         SHARED_ENTRIES));
        else if (occupancy(f) == SHARED_ENTRIES)
          count_shared_full[f]++;

      // snapshot and ring sizes
      if (g.snap_valid != g.has_branch())
        fail($sformatf("group %0d: snapshot flag %0b but branch %0b", g.group, g.snap_valid, g.has_branch()));
      if (g.snap_valid) begin
        if (g.snap != next_snap)
          fail($sformatf("group %0d: snapshot %0d, expected %0d", g.group, g.snap, next_snap));
        next_snap = (g.snap + 1) % SNAPSHOTS;
      end
      inflight.push_back(g);
      if (inflight.size() > GROUPS)
        fail($sformatf("%0d groups in flight, the history holds %0d", inflight.size(), GROUPS));
      if (snapshots_held() > SNAPSHOTS)
        fail($sformatf("%0d snapshots held, the ring holds %0d", snapshots_held(), SNAPSHOTS));
    endfunction

    function void allocate(int file, int tag, int group, int slot);
      if (tag < 0 || tag >= num_pregs) begin
        fail($sformatf("group %0d slot %0d: new tag %0d out of range", group, slot, tag));
        return;
      end
      if (refs[file][tag] != 0) begin
        fail($sformatf("group %0d slot %0d: new tag %0d of file %0d is not free (%0d references)", group, slot, tag,
                       file, refs[file][tag]));
        refs[file][tag]++;
        return;
      end
      refs[file][tag] = 1;
    endfunction

    // retire link, fields as driven on the pins
    function void retire(int group, bit snap_free, bit dst_valid[6], bit dst_file[6], int dst_index[6],
                         int new_tag[6], int old_tag[6]);
      renamed_group g;
      int k;
      if (inflight.size() == 0 || inflight[0].group != group) begin
        expected_error_group++;
        return;
      end
      g = inflight[0];
      k = 0;
      begin_releases();
      if (snap_free && g.snap_valid)
        snap_head = (g.snap + 1) % SNAPSHOTS;
      for (int i = 0; i < 6; i++)
        if (dst_valid[i]) begin
          committed_map[dst_file[i]][dst_index[i]] = new_tag[i];
          for (int j = 0; j < i; j++)
            if (dst_valid[j] && dst_file[j] == dst_file[i] && old_tag[j] == old_tag[i])
              count_double_release++;
          release_tag(dst_file[i], old_tag[i]);
        end
      void'(inflight.pop_front());
    endfunction

    // redirect; returns 0 when the group is not in flight (ignored)
    function bit redirect(bit kind, int group, int slot, int snap);
      int k;
      renamed_group g;
      renamed_slot s;
      k = group_index(group);
      if (k < 0) begin
        expected_error_group++;
        return 0;
      end
      g = inflight[k];
      begin_releases();
      if (kind == 0) begin
        if (!g.snap_valid || g.snap != snap)
          fail($sformatf("bench: mispredict names snapshot %0d, group %0d holds %0d", snap, group, g.snap));
        if (slot > g.last_kept || slot >= g.count || g.slot[slot].sync || !g.slot[slot].branch)
          fail($sformatf("bench: mispredict at group %0d slot %0d that is no live branch", group, slot));
        for (int f = 0; f < 2; f++)
          for (int e = 0; e < 32; e++)
            spec_map[f][e] = g.map_before[f][e];
        for (int i = 0; i <= slot && i < g.count; i++) begin
          s = g.slot[i];
          if (s.live)
            spec_map[s.dst_file][s.dst_index] = s.dst_tag;
        end
        for (int i = slot + 1; i < g.count; i++) begin
          s = g.slot[i];
          if (s.live)
            release_tag(s.dst_file, s.dst_tag);
          s.live = 0;
        end
        if (slot < g.last_kept)
          g.last_kept = slot;
        delta = g.slot[slot].delta_after;
        next_snap = (snap + 1) % SNAPSHOTS;
        squash_after(k);
      end else begin
        if (k != 0)
          fail($sformatf("bench: exception at group %0d that is not the oldest", group));
        if (slot > g.last_kept || slot >= g.count)
          fail($sformatf("bench: exception at group %0d slot %0d that is not live", group, slot));
        for (int f = 0; f < 2; f++)
          for (int e = 0; e < 32; e++)
            spec_map[f][e] = committed_map[f][e];
        for (int i = 0; i < slot; i++) begin
          s = g.slot[i];
          if (s.live) begin
            spec_map[s.dst_file][s.dst_index] = s.dst_tag;
            committed_map[s.dst_file][s.dst_index] = s.dst_tag;
            release_tag(s.dst_file, s.old_tag);
          end
          s.live = 0;
        end
        for (int i = slot; i < g.count; i++) begin
          s = g.slot[i];
          if (s.live)
            release_tag(s.dst_file, s.dst_tag);
          s.live = 0;
        end
        delta = g.slot[slot].delta_before;
        // both rings empty, and the snapshot ring restarts at its head
        next_snap = snap_head;
        squash_after(k);
        void'(inflight.pop_back());
      end
      next_group = (group + 1) % GROUPS;
      pending.delete();
      quiet_from = cycle + 200;
      return 1;
    endfunction

    function void squash_after(int k);
      renamed_group g;
      while (inflight.size() > k + 1) begin
        g = inflight.pop_back();
        begin_releases();
        for (int i = 0; i < g.count; i++)
          if (g.slot[i].live) begin
            release_tag(g.slot[i].dst_file, g.slot[i].dst_tag);
            g.slot[i].live = 0;
          end
      end
    endfunction

    // end of cycle: tag conservation and table history
    function void tick(longint now);
      int count[2][512];
      renamed_slot s;
      cycle = now;
      for (int f = 0; f < 2; f++)
        for (int t = 0; t < 512; t++)
          count[f][t] = 0;
      for (int f = 0; f < 2; f++)
        for (int e = 0; e < 32; e++)
          count[f][spec_map[f][e]]++;
      foreach (inflight[k])
        for (int i = 0; i < inflight[k].count; i++) begin
          s = inflight[k].slot[i];
          if (s.live)
            count[s.dst_file][s.old_tag]++;
        end
      for (int f = 0; f < 2; f++) begin
        for (int t = 0; t < 512; t++)
          if (count[f][t] != refs[f][t]) begin
            quiet_errors++;
            if (quiet_errors <= 5)
              fail($sformatf("conservation: file %0d tag %0d held %0d times but counted %0d", f, t, count[f][t],
                             refs[f][t]));
          end
        for (int e = 0; e < 32; e++)
          if (refs[f][committed_map[f][e]] == 0)
            fail($sformatf("committed map file %0d entry %0d holds free tag %0d", f, e, committed_map[f][e]));
        occupancy_history[f][now % 1024] = occupancy(f);
      end
    endfunction
  endclass

endpackage

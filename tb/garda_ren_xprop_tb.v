`timescale 1ns/1ps

module garda_ren_xprop_tb;

  localparam NUM_PREGS = 320;
  localparam TAG_W = 9;

  reg core_clk;
  reg core_rst_n;
  reg cfg_clk;
  reg cfg_rst_n;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;
  reg dec_valid;
  wire dec_ready;
  reg [5:0] dec_uop_valid;
  reg [17:0] dec_src_valid;
  reg [17:0] dec_src_file;
  reg [89:0] dec_src_index;
  reg [5:0] dec_dst_valid;
  reg [5:0] dec_dst_file;
  reg [29:0] dec_dst_index;
  reg [5:0] dec_move;
  reg [5:0] dec_branch;
  reg [29:0] dec_stack_offset;
  reg [5:0] dec_stack_base;
  reg [143:0] dec_disp;
  reg [143:0] dec_payload;
  wire ren_valid;
  reg ren_ready;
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
  reg ret_valid;
  wire ret_ready;
  reg [6:0] ret_group;
  reg ret_snap_free;
  reg [5:0] ret_dst_valid;
  reg [5:0] ret_dst_file;
  reg [29:0] ret_dst_index;
  reg [6*TAG_W-1:0] ret_new_tag;
  reg [6*TAG_W-1:0] ret_old_tag;
  reg rdr_valid;
  reg rdr_kind;
  reg [6:0] rdr_group;
  reg [2:0] rdr_slot;
  reg [5:0] rdr_snap;
  reg cfg_req;
  reg cfg_write;
  reg [7:0] cfg_addr;
  reg [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  garda_ren dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_uop_valid(dec_uop_valid), .dec_src_valid(dec_src_valid),
    .dec_src_file(dec_src_file), .dec_src_index(dec_src_index), .dec_dst_valid(dec_dst_valid),
    .dec_dst_file(dec_dst_file), .dec_dst_index(dec_dst_index), .dec_move(dec_move), .dec_branch(dec_branch),
    .dec_stack_offset(dec_stack_offset), .dec_stack_base(dec_stack_base), .dec_disp(dec_disp),
    .dec_payload(dec_payload),
    .ren_valid(ren_valid), .ren_ready(ren_ready), .ren_group(ren_group), .ren_snap_valid(ren_snap_valid),
    .ren_snap(ren_snap), .ren_uop_valid(ren_uop_valid), .ren_sync(ren_sync), .ren_src_valid(ren_src_valid),
    .ren_src_file(ren_src_file), .ren_src_tag(ren_src_tag), .ren_dst_valid(ren_dst_valid),
    .ren_dst_file(ren_dst_file), .ren_dst_index(ren_dst_index), .ren_dst_tag(ren_dst_tag),
    .ren_old_tag(ren_old_tag), .ren_elim(ren_elim), .ren_branch(ren_branch), .ren_disp(ren_disp),
    .ren_payload(ren_payload),
    .ret_valid(ret_valid), .ret_ready(ret_ready), .ret_group(ret_group), .ret_snap_free(ret_snap_free),
    .ret_dst_valid(ret_dst_valid), .ret_dst_file(ret_dst_file), .ret_dst_index(ret_dst_index),
    .ret_new_tag(ret_new_tag), .ret_old_tag(ret_old_tag),
    .rdr_valid(rdr_valid), .rdr_kind(rdr_kind), .rdr_group(rdr_group), .rdr_slot(rdr_slot), .rdr_snap(rdr_snap),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  wire [50:0] control = {dec_ready, ren_valid, ret_ready, cfg_ack, ren_uop_valid, ren_sync, ren_snap_valid,
                         ren_dst_valid, ren_src_valid};

  integer bad;
  integer checked;
  integer group;
  integer i;
  reg checking;

  always #0.588 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // control outputs must be known on every core cycle after reset
  always @(negedge core_clk)
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        bad = bad + 1;
        if (bad <= 10)
          $display("xprop: unknown control output at time %0t: dec_ready %b ren_valid %b ret_ready %b cfg_ack %b uop_valid %b sync %b snap_valid %b dst_valid %b src_valid %b",
                   $time, dec_ready, ren_valid, ret_ready, cfg_ack, ren_uop_valid, ren_sync, ren_snap_valid,
                   ren_dst_valid, ren_src_valid);
      end
    end

  task offer_group;
    input integer number;
    begin
      dec_valid = 1;
      dec_uop_valid = 6'b111111;
      dec_src_valid = 18'o111111;
      dec_src_file = 0;
      dec_dst_valid = 6'b111111;
      dec_dst_file = number[0] ? 6'b101010 : 6'b000000;
      dec_move = 0;
      dec_branch = number[1] ? 6'b000001 : 6'b000000;
      dec_stack_offset = 0;
      dec_stack_base = 0;
      for (i = 0; i < 6; i = i + 1) begin
        dec_dst_index[5*i +: 5] = 8 + i + number;
        dec_src_index[15*i +: 15] = {5'd0, 5'd0, 5'(i + 1)};
        dec_disp[24*i +: 24] = number * 6 + i;
        dec_payload[24*i +: 24] = 24'h5a0000 + number * 6 + i;
      end
      @(negedge core_clk);
      while (!dec_ready)
        @(negedge core_clk);
      dec_valid = 0;
    end
  endtask

  initial begin
    bad = 0;
    checked = 0;
    checking = 0;
    core_clk = 0;
    cfg_clk = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    dec_valid = 0;
    dec_uop_valid = 0;
    dec_src_valid = 0;
    dec_src_file = 0;
    dec_src_index = 0;
    dec_dst_valid = 0;
    dec_dst_file = 0;
    dec_dst_index = 0;
    dec_move = 0;
    dec_branch = 0;
    dec_stack_offset = 0;
    dec_stack_base = 0;
    dec_disp = 0;
    dec_payload = 0;
    ren_ready = 1;
    ret_valid = 0;
    ret_group = 0;
    ret_snap_free = 0;
    ret_dst_valid = 0;
    ret_dst_file = 0;
    ret_dst_index = 0;
    ret_new_tag = 0;
    ret_old_tag = 0;
    rdr_valid = 0;
    rdr_kind = 0;
    rdr_group = 0;
    rdr_slot = 0;
    rdr_snap = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;

    // reset both domains
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1;
    core_rst_n = 1;
    repeat (4) @(negedge core_clk);
    checking = 1;

    // idle, then a few groups
    repeat (10) @(negedge core_clk);
    for (group = 0; group < 6; group = group + 1)
      offer_group(group);
    repeat (10) @(negedge core_clk);

    // one register read of a map entry
    @(negedge cfg_clk);
    cfg_addr = 8'h88;
    cfg_req = 1;
    repeat (20) @(negedge cfg_clk);
    cfg_req = 0;
    repeat (20) @(negedge cfg_clk);

    if (checked == 0)
      bad = bad + 1;
    if (bad == 0) begin
      $display("xprop: %0d cycles checked", checked);
      $display("PASS");
      $finish;
    end else begin
      $display("xprop: %0d of %0d cycles with an unknown control output", bad, checked);
      $display("FAIL");
      $fatal(1);
    end
  end

  initial begin
    #20000;
    $display("xprop: time limit reached");
    $display("FAIL");
    $fatal(1);
  end

endmodule

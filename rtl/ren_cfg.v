module ren_cfg #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  cfg_clk,
    input  wire                  cfg_reset_n,
    input  wire                  core_clk,
    input  wire                  core_reset_n,
    input  wire                  core_port_reset_n,
    input  wire                  scan_en,

    input  wire                  cfg_req,
    input  wire                  cfg_write,
    input  wire [7:0]            cfg_addr,
    input  wire [31:0]           cfg_wdata,
    output wire                  cfg_ack,
    output wire [31:0]           cfg_rdata,

    output wire                  mode_elim_int,
    output wire                  mode_elim_vec,
    output wire                  mode_stack_en,
    output wire                  mode_parity_inject,

    output wire [6:0]            map_read_address,
    input  wire [TAG_W-1:0]      map_read_tag,

    input  wire                  recover_busy,
    input  wire [15:0]           error_parity,
    input  wire [1:0]            error_group,
    input  wire [11:0]           error_free
);

    reg  [3:0]  control;
    reg         request;
    reg         ack;
    reg         request_write;
    reg  [7:0]  request_address;
    reg  [31:0] read_data;
    wire        answer_seen;

    reg         answer;
    reg  [31:0] answer_data;
    wire        request_seen;

    reg  [15:0] parity_events;
    reg  [1:0]  group_events;
    reg  [11:0] free_events;
    reg  [4:0]  parity_added;
    reg  [4:0]  group_added;
    reg  [4:0]  free_added;
    reg  [15:0] parity_count;
    reg  [15:0] group_count;
    reg  [15:0] free_count;

    function [4:0] ones;
        input [15:0] bits;
        integer b;
        begin
            ones = 5'd0;
            for (b = 0; b < 16; b = b + 1) begin
                ones = ones + {4'd0, bits[b]};
            end
        end
    endfunction

    function [15:0] saturate;
        input [15:0] count;
        input [4:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {12'd0, increment};
            saturate = sum[16] ? 16'hffff : sum[15:0];
        end
    endfunction

    // cfg side handshake
    wire core_address = (cfg_addr >= 8'h01 && cfg_addr <= 8'h04) || cfg_addr[7];
    wire idle = ~request & ~ack;
    wire start_local = cfg_req & idle & ~core_address;
    wire start_core = cfg_req & idle & core_address & ~answer_seen;
    wire finish = request & answer_seen;
    wire control_write = start_local & cfg_write & (cfg_addr == 8'h00);

    assign cfg_ack = ack & cfg_reset_n;
    assign cfg_rdata = read_data;

    always @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            request <= 1'b0;
            ack <= 1'b0;
        end else begin
            request <= start_core | (request & ~finish);
            ack <= start_local | finish | (ack & cfg_req);
        end
    end

    // cfg side registers
    wire request_clock;
    wire read_data_clock;

    ren_clock_gate request_gate (
        .clock       (cfg_clk),
        .enable      (start_core),
        .scan_en     (scan_en),
        .gated_clock (request_clock)
    );

    ren_clock_gate read_data_gate (
        .clock       (cfg_clk),
        .enable      (start_local | finish),
        .scan_en     (scan_en),
        .gated_clock (read_data_clock)
    );

    // control is kept off the clock gates because its reset comes from the synchronizer cell, which would race a
    // gated clock in zero-delay simulation
    always @(posedge cfg_clk) begin
        if (!cfg_reset_n) begin
            control <= 4'h7;
        end else if (control_write) begin
            control <= cfg_wdata[3:0];
        end
    end

    always @(posedge request_clock) begin
        request_write <= cfg_write;
        request_address <= cfg_addr;
    end

    // the answer data is stable here, it changes only when the next request is served
    always @(posedge read_data_clock) begin
        if (finish) begin
            read_data <= answer_data;
        end else if (cfg_addr == 8'h00) begin
            read_data <= {28'd0, control};
        end else begin
            read_data <= 32'd0;
        end
    end

    // crossings
    ren_sync_bit answer_sync (
        .clock   (cfg_clk),
        .reset_n (1'b1),
        .d       (answer),
        .q       (answer_seen)
    );

    // cleared by the register-port reset only, so a core reset neither drops an answer nor serves a request twice
    ren_sync_bit request_sync (
        .clock   (core_clk),
        .reset_n (core_port_reset_n),
        .d       (request),
        .q       (request_seen)
    );

    ren_sync_bit elim_int_sync (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (control[0]),
        .q       (mode_elim_int)
    );

    ren_sync_bit elim_vec_sync (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (control[1]),
        .q       (mode_elim_vec)
    );

    ren_sync_bit stack_en_sync (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (control[2]),
        .q       (mode_stack_en)
    );

    ren_sync_bit parity_inject_sync (
        .clock   (core_clk),
        .reset_n (1'b1),
        .d       (control[3]),
        .q       (mode_parity_inject)
    );

    // core side answer
    // the answer level and its data have no core reset, so an answer raised before a core reset completes with
    // its data. the level falls only with the synchronized request, which the register-port reset clears.
    // a request is served only while the core is out of reset, as seen by a plain copy of the reset,
    // because the synchronizer cell would race the answer gate against the answer level in zero-delay simulation
    reg         core_ready;
    wire        serve = request_seen & ~answer & core_ready;
    wire        answer_clock;
    reg  [31:0] answer_value;

    always @(posedge core_clk) begin
        core_ready <= core_reset_n;
        answer <= request_seen & (answer | core_ready);
    end

    ren_clock_gate answer_gate (
        .clock       (core_clk),
        .enable      (serve),
        .scan_en     (scan_en),
        .gated_clock (answer_clock)
    );

    assign map_read_address = request_address[6:0];

    always @(*) begin
        if (request_address[7]) begin
            answer_value = {{(32 - TAG_W){1'b0}}, map_read_tag};
        end else begin
            case (request_address[2:0])
                3'd1:    answer_value = {30'd0, recover_busy, core_ready};
                3'd2:    answer_value = {16'd0, parity_count};
                3'd3:    answer_value = {16'd0, group_count};
                3'd4:    answer_value = {16'd0, free_count};
                default: answer_value = 32'd0;
            endcase
        end
    end

    always @(posedge answer_clock) begin
        answer_data <= answer_value;
    end

    // error counters, the events registered and then counted a cycle before the add, and a clear chosen after it
    wire clear_parity = serve & request_write & (request_address == 8'h02);
    wire clear_group = serve & request_write & (request_address == 8'h03);
    wire clear_free = serve & request_write & (request_address == 8'h04);

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            parity_events <= 16'd0;
            group_events <= 2'd0;
            free_events <= 12'd0;
            parity_added <= 5'd0;
            group_added <= 5'd0;
            free_added <= 5'd0;
            parity_count <= 16'd0;
            group_count <= 16'd0;
            free_count <= 16'd0;
        end else begin
            parity_events <= error_parity;
            group_events <= error_group;
            free_events <= error_free;
            parity_added <= ones(parity_events);
            group_added <= ones({14'd0, group_events});
            free_added <= ones({4'd0, free_events});
            parity_count <= clear_parity ? {11'd0, parity_added} : saturate(parity_count, parity_added);
            group_count <= clear_group ? {11'd0, group_added} : saturate(group_count, group_added);
            free_count <= clear_free ? {11'd0, free_added} : saturate(free_count, free_added);
        end
    end

endmodule

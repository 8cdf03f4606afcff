module ren_map #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire [24*5-1:0]       read_index,
    output wire [24*TAG_W-1:0]   read_tag,
    output wire [23:0]           read_parity,
    output wire [32*TAG_W-1:0]   map_state,

    // the write tag of each slot is chosen here, from this map's own read of the slot's source 0, so the map
    // loop (read, bypass, eliminated-move select, write) does not leave the map's cells
    input  wire                  write_enable,
    input  wire [5:0]            write_valid,
    input  wire [29:0]           write_index,
    input  wire [5:0]            write_elim,
    input  wire [5:0]            write_bypass_valid,
    input  wire [6*TAG_W-1:0]    write_bypass_tag,
    input  wire [6*TAG_W-1:0]    write_lane_tag,

    input  wire                  restore_valid,
    input  wire [3:0]            restore_committed,
    input  wire [32*TAG_W-1:0]   restore_base,
    input  wire [5:0]            restore_lane_valid,
    input  wire [29:0]           restore_lane_index,
    input  wire [6*TAG_W-1:0]    restore_lane_tag,

    input  wire [5:0]            commit_valid,
    input  wire [29:0]           commit_index,
    input  wire [6*TAG_W-1:0]    commit_tag,

    input  wire                  readback_committed,
    input  wire [4:0]            readback_index,
    output wire [TAG_W-1:0]      readback_tag
);

    wire [32*TAG_W-1:0] committed_state;
    wire [31:0]         entry_parity;
    wire [6*TAG_W-1:0]  write_tag;
    wire [5:0]          lane_valid;
    wire [29:0]         lane_index;
    wire [6*TAG_W-1:0]  lane_tag;

    // the committed entries load their reset value from a flop copy of the reset one edge late, so no gated flop
    // samples the reset at the edge that releases it (no commit arrives that early)
    reg                 reset_load;

    always @(posedge clock) begin
        reset_load <= ~reset_n;
    end

    // an eliminated move of this file has its source 0 in this file too, so its tag is this map's read of
    // source 0 (read port 4 * slot) unless an earlier slot of the group writes that register
    genvar s;

    generate
        for (s = 0; s < 6; s = s + 1) begin : write_select
            wire [TAG_W-1:0] source_tag;

            assign source_tag = write_bypass_valid[s] ? write_bypass_tag[s*TAG_W +: TAG_W]
                                                      : read_tag[(4*s)*TAG_W +: TAG_W];
            assign write_tag[s*TAG_W +: TAG_W] = write_elim[s] ? source_tag : write_lane_tag[s*TAG_W +: TAG_W];
        end
    endgenerate

    // the restore overlay shares the slot write lanes, which are idle in a recovery cycle
    // the slot lanes carry the group's destinations and the late write enable only gates the entry update
    assign lane_valid = restore_valid ? restore_lane_valid : write_valid;
    assign lane_index = restore_valid ? restore_lane_index : write_index;
    assign lane_tag = restore_valid ? restore_lane_tag : write_tag;

    genvar e;
    genvar p;

    generate
        for (e = 0; e < 32; e = e + 1) begin : entry
            localparam [4:0]       INDEX     = e;
            localparam [TAG_W-1:0] RESET_TAG = e;

            reg  [5:0]       write_hit;
            reg  [5:0]       write_last;
            reg  [TAG_W-1:0] write_data;
            reg  [5:0]       commit_hit;
            reg  [5:0]       commit_last;
            reg  [TAG_W-1:0] commit_data;
            reg  [TAG_W-1:0] speculative;
            reg  [TAG_W-1:0] committed;
            wire [TAG_W-1:0] restore_source;
            wire             commit_enable;
            wire             commit_clock;

            // lane writes, later lanes win
            always @(*) begin : select
                integer i;
                integer k;

                for (i = 0; i < 6; i = i + 1) begin
                    write_hit[i] = lane_valid[i] & (lane_index[i*5 +: 5] == INDEX);
                    commit_hit[i] = commit_valid[i] & (commit_index[i*5 +: 5] == INDEX);
                end
                for (i = 0; i < 6; i = i + 1) begin
                    write_last[i] = write_hit[i];
                    commit_last[i] = commit_hit[i];
                    for (k = i + 1; k < 6; k = k + 1) begin
                        write_last[i] = write_last[i] & ~write_hit[k];
                        commit_last[i] = commit_last[i] & ~commit_hit[k];
                    end
                end
                write_data = {TAG_W{1'b0}};
                commit_data = {TAG_W{1'b0}};
                for (i = 0; i < 6; i = i + 1) begin
                    write_data = write_data | ({TAG_W{write_last[i]}} & lane_tag[i*TAG_W +: TAG_W]);
                    commit_data = commit_data | ({TAG_W{commit_last[i]}} & commit_tag[i*TAG_W +: TAG_W]);
                end
            end

            // speculative entry
            assign restore_source = restore_committed[e/8] ? committed : restore_base[e*TAG_W +: TAG_W];

            always @(posedge clock) begin
                if (!reset_n) begin
                    speculative <= RESET_TAG;
                end else if ((|write_hit) & (write_enable | restore_valid)) begin
                    speculative <= write_data;
                end else if (restore_valid) begin
                    speculative <= restore_source;
                end
            end

            // committed entry
            assign commit_enable = (|commit_hit) | reset_load;

            ren_clock_gate commit_gate (
                .clock       (clock),
                .enable      (commit_enable),
                .scan_en     (scan_en),
                .gated_clock (commit_clock)
            );

            always @(posedge commit_clock) begin
                if (reset_load) begin
                    committed <= RESET_TAG;
                end else begin
                    committed <= commit_data;
                end
            end

            assign map_state[e*TAG_W +: TAG_W] = speculative;
            assign entry_parity[e] = ^speculative;
            assign committed_state[e*TAG_W +: TAG_W] = committed;
        end
    endgenerate

    // source and old destination reads, a decoded select into an and-or tree
    // each entry's parity is formed from its flops while the select decodes and is read beside the tag, so no
    // parity tree follows the read
    generate
        for (p = 0; p < 24; p = p + 1) begin : read_port
            wire [31:0]         select;
            wire [32*TAG_W-1:0] masked;
            genvar              n;

            assign read_parity[p] = |(select & entry_parity);

            for (n = 0; n < 32; n = n + 1) begin : term
                assign select[n] = read_index[p*5 +: 5] == n;
                assign masked[n*TAG_W +: TAG_W] = {TAG_W{select[n]}} & map_state[n*TAG_W +: TAG_W];
            end

            for (n = 0; n < TAG_W; n = n + 1) begin : bit_select
                wire [31:0] column;
                genvar      c;

                for (c = 0; c < 32; c = c + 1) begin : gather
                    assign column[c] = masked[c*TAG_W+n];
                end

                assign read_tag[p*TAG_W+n] = |column;
            end
        end
    endgenerate

    // register port readback
    assign readback_tag = readback_committed ? committed_state[readback_index*TAG_W +: TAG_W]
                                             : map_state[readback_index*TAG_W +: TAG_W];

endmodule

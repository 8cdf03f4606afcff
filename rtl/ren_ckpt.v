module ren_ckpt #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire                  clock,
    input  wire                  reset_n,
    input  wire                  parity_inject,

    output reg  [5:0]            snapshot_tail,
    output wire                  snapshot_can_alloc,
    input  wire                  snapshot_write,
    input  wire [32*TAG_W-1:0]   snapshot_map_int,
    input  wire [32*TAG_W-1:0]   snapshot_map_vec,

    input  wire                  snapshot_free,

    input  wire                  rdr_valid,
    input  wire [5:0]            rdr_snap,

    input  wire                  snapshot_restore,
    input  wire [5:0]            snapshot_restore_index,
    input  wire                  snapshot_clear,

    output wire [32*TAG_W-1:0]   read_map_int,
    output wire [32*TAG_W-1:0]   read_map_vec,
    output wire [9:0]            read_parity_error
);

    localparam MAP_W  = 32 * TAG_W;
    localparam WORD_W = 63;
    localparam FILE_W = 5 * WORD_W;

    reg  [5:0] snapshot_head;
    reg  [6:0] snapshot_count;

    wire [FILE_W-1:0] write_int = {{(FILE_W - MAP_W){1'b0}}, snapshot_map_int};
    wire [FILE_W-1:0] write_vec = {{(FILE_W - MAP_W){1'b0}}, snapshot_map_vec};

    assign snapshot_can_alloc = ~snapshot_count[6];

    // ring pointers
    wire       free_taken = snapshot_free & (snapshot_count != 7'd0);
    wire [5:0] head_next = snapshot_head + {5'd0, free_taken};

    always @(posedge clock) begin
        if (!reset_n) begin
            snapshot_head <= 6'd0;
            snapshot_tail <= 6'd0;
            snapshot_count <= 7'd0;
        end else if (snapshot_clear) begin
            // an exception empties the ring at its head, so numbering resumes at the oldest snapshot not yet
            // freed by retire, which the neighbours can count
            snapshot_head <= head_next;
            snapshot_tail <= head_next;
            snapshot_count <= 7'd0;
        end else if (snapshot_restore) begin
            snapshot_head <= head_next;
            snapshot_tail <= snapshot_restore_index + 6'd1;
            snapshot_count <= {1'b0, snapshot_restore_index - snapshot_head} + 7'd1 - {6'd0, free_taken};
        end else begin
            snapshot_head <= head_next;
            snapshot_tail <= snapshot_tail + {5'd0, snapshot_write};
            snapshot_count <= snapshot_count + {6'd0, snapshot_write} - {6'd0, free_taken};
        end
    end

    // snapshot macros
    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : word
            localparam        USED_W = (MAP_W - (k % 5) * WORD_W < WORD_W) ? MAP_W - (k % 5) * WORD_W : WORD_W;
            wire [WORD_W-1:0] write_bits = (k < 5) ? write_int[(k % 5) * WORD_W +: WORD_W]
                                                     : write_vec[(k % 5) * WORD_W +: WORD_W];
            wire [63:0]       read_word;

            ren_sram_64x64 memory (
                .clock         (clock),
                .read_enable   (rdr_valid),
                .read_address  (rdr_snap),
                .read_data     (read_word),
                .write_enable  (snapshot_write),
                .write_address (snapshot_tail),
                .write_data    ({^write_bits ^ parity_inject, write_bits}),
                .write_mask    ({64{1'b1}})
            );

            assign read_parity_error[k] = ^read_word;

            if (k < 5) begin : integer_word
                assign read_map_int[k * WORD_W +: USED_W] = read_word[USED_W-1:0];
            end else begin : vector_word
                assign read_map_vec[(k - 5) * WORD_W +: USED_W] = read_word[USED_W-1:0];
            end
        end
    endgenerate

endmodule

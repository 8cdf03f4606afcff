module ren_depend #(
    parameter NUM_PREGS = 320,
    parameter TAG_W     = $clog2(NUM_PREGS)
) (
    input  wire [5:0]            slot_valid,
    input  wire [17:0]           src_file,
    input  wire [89:0]           src_index,
    input  wire [5:0]            dst_valid,
    input  wire [5:0]            dst_file,
    input  wire [29:0]           dst_index,
    input  wire [5:0]            candidate,
    input  wire [17:0]           dst_rank,
    input  wire [17:0]           candidate_rank,
    input  wire [5:0]            dst_count,
    input  wire [5:0]            candidate_count,
    input  wire [3:0]            room_int,
    input  wire [3:0]            room_vec,
    output wire [5:0]            elim,

    output wire [119:0]          read_index,
    input  wire [24*TAG_W-1:0]   int_read_tag,
    input  wire [24*TAG_W-1:0]   vec_read_tag,
    input  wire [23:0]           int_read_parity,
    input  wire [23:0]           vec_read_parity,
    input  wire [6*TAG_W-1:0]    int_ready_tag,
    input  wire [6*TAG_W-1:0]    vec_ready_tag,

    output wire [18*TAG_W-1:0]   src_tag,
    output wire [6*TAG_W-1:0]    old_tag,
    output wire [6*TAG_W-1:0]    new_tag,
    output wire [5:0]            old_parity,
    output wire [5:0]            new_parity,
    output wire [6*TAG_W-1:0]    lane_tag,
    output wire [5:0]            source_bypass_valid,
    output wire [6*TAG_W-1:0]    source_bypass_tag,
    output wire [2:0]            lanes_int,
    output wire [2:0]            lanes_vec
);

    // read p = 4*i + r of slot i, sources 0 to 2 and old destination 3
    // an invalid read takes whatever tag it finds because nothing uses it
    wire [23:0]          read_file;
    wire [143:0]         writer;
    wire [23:0]          writer_any;
    wire [5:0]           lane_parity;
    wire [5:0]           int_ready_parity;
    wire [5:0]           vec_ready_parity;
    wire [23:0]          base_parity;
    wire [24*TAG_W-1:0]  base_tag;
    wire [24*TAG_W-1:0]  final_tag;

    function [TAG_W-1:0] pick;
        input [5:0]         select;
        input [6*TAG_W-1:0] tags;
        begin
            pick = ({TAG_W{select[0]}} & tags[0*TAG_W +: TAG_W]) | ({TAG_W{select[1]}} & tags[1*TAG_W +: TAG_W])
                 | ({TAG_W{select[2]}} & tags[2*TAG_W +: TAG_W]) | ({TAG_W{select[3]}} & tags[3*TAG_W +: TAG_W])
                 | ({TAG_W{select[4]}} & tags[4*TAG_W +: TAG_W]) | ({TAG_W{select[5]}} & tags[5*TAG_W +: TAG_W]);
        end
    endfunction

    // bit k set when the room exceeds k, so a compare with the room is a lookup by a count from flops
    function [7:0] room_above;
        input [3:0] room;
        integer     k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                room_above[k] = room > k;
            end
        end
    endfunction

    wire [7:0] int_above = room_above(room_int);
    wire [7:0] vec_above = room_above(room_vec);

    // each eliminated move takes one free table entry, shared tags are not known yet, so the first room candidates
    // of a file are eliminated and the lanes needed follow from the counts of S1 without waiting for each decision
    // both differences are formed from flops, and the room only picks one
    wire       int_in_room = int_above[candidate_count[2:0]];
    wire       vec_in_room = vec_above[candidate_count[5:3]];
    wire [2:0] int_lanes_in_room = dst_count[2:0] - candidate_count[2:0];
    wire [2:0] int_lanes_beyond = dst_count[2:0] - room_int[2:0];
    wire [2:0] vec_lanes_in_room = dst_count[5:3] - candidate_count[5:3];
    wire [2:0] vec_lanes_beyond = dst_count[5:3] - room_vec[2:0];

    assign lanes_int = int_in_room ? int_lanes_in_room : int_lanes_beyond;
    assign lanes_vec = vec_in_room ? vec_lanes_in_room : vec_lanes_beyond;

    genvar i;
    genvar r;
    genvar m;

    // the tag parities for the history record follow the tag selects with one bit each, so the parity trees start
    // from the ready tags and the map reads rather than from the late tags
    generate
        for (i = 0; i < 6; i = i + 1) begin : ready_parity
            assign int_ready_parity[i] = ^int_ready_tag[i*TAG_W +: TAG_W];
            assign vec_ready_parity[i] = ^vec_ready_tag[i*TAG_W +: TAG_W];
        end
    endgenerate

    generate
        for (i = 0; i < 6; i = i + 1) begin : slot
            wire [3:0]       room;
            wire [7:0]       above;
            wire [2:0]       earlier;
            wire             in_room;
            wire [2:0]       rank_in_room;
            wire [2:0]       rank_beyond;
            wire [TAG_W-1:0] tag_in_room;
            wire [TAG_W-1:0] tag_beyond;

            // the k-th candidate of a file is eliminated when k < room, so min(earlier, room) are gone below
            assign room = dst_file[i] ? room_vec : room_int;
            assign above = dst_file[i] ? vec_above : int_above;
            assign earlier = candidate_rank[i*3 +: 3];
            assign in_room = above[earlier];
            assign elim[i] = candidate[i] & in_room;

            // k-th destination of a file takes the k-th ready tag
            // the tag is read for both outcomes of the room compare, which only picks one at the end
            assign rank_in_room = dst_rank[i*3 +: 3] - earlier;
            assign rank_beyond = dst_rank[i*3 +: 3] - room[2:0];
            assign tag_in_room = dst_file[i] ? vec_ready_tag[rank_in_room*TAG_W +: TAG_W]
                                            : int_ready_tag[rank_in_room*TAG_W +: TAG_W];
            assign tag_beyond = dst_file[i] ? vec_ready_tag[rank_beyond*TAG_W +: TAG_W]
                                            : int_ready_tag[rank_beyond*TAG_W +: TAG_W];
            assign lane_tag[i*TAG_W +: TAG_W] = in_room ? tag_in_room : tag_beyond;
            assign lane_parity[i] = in_room ? (dst_file[i] ? vec_ready_parity[rank_in_room] : int_ready_parity[rank_in_room])
                                            : (dst_file[i] ? vec_ready_parity[rank_beyond] : int_ready_parity[rank_beyond]);

            for (r = 0; r < 4; r = r + 1) begin : read
                localparam P = i * 4 + r;

                wire [5:0]       hit;
                wire [TAG_W-1:0] mapped;
                wire             mapped_parity;
                wire [TAG_W-1:0] bypass;

                if (r < 3) begin : source
                    assign read_file[P] = src_file[i*3+r];
                    assign read_index[P*5 +: 5] = src_index[(i*3+r)*5 +: 5];
                end else begin : destination
                    assign read_file[P] = dst_file[i];
                    assign read_index[P*5 +: 5] = dst_index[i*5 +: 5];
                end

                // nearest earlier slot writing the same register
                for (m = 0; m < 6; m = m + 1) begin : compare
                    if (m < i) begin : earlier
                        assign hit[m] = slot_valid[m] & dst_valid[m] & (dst_file[m] == read_file[P])
                                      & (dst_index[m*5 +: 5] == read_index[P*5 +: 5]);
                    end else begin : later
                        assign hit[m] = 1'b0;
                    end
                end

                for (m = 0; m < 6; m = m + 1) begin : nearest
                    assign writer[P*6+m] = hit[m] & ~(|(hit >> (m + 1)));
                end

                assign writer_any[P] = |hit;
                assign mapped = read_file[P] ? vec_read_tag[P*TAG_W +: TAG_W] : int_read_tag[P*TAG_W +: TAG_W];
                // the writer is of the read's file, so its lane tag is the one to pass on
                assign bypass = pick(writer[P*6 +: 6], lane_tag);
                assign mapped_parity = read_file[P] ? vec_read_parity[P] : int_read_parity[P];
                assign base_tag[P*TAG_W +: TAG_W] = writer_any[P] ? bypass : mapped;

                // only source 0 and the old destination reach the history record
                if (r == 0 || r == 3) begin : parity
                    assign base_parity[P] = writer_any[P] ? |(writer[P*6 +: 6] & lane_parity) : mapped_parity;
                end else begin : no_parity
                    assign base_parity[P] = 1'b0;
                end

                // the maps choose their own write tags from source 0's read and this bypass
                if (r == 0) begin : source_bypass
                    assign source_bypass_valid[i] = writer_any[P];
                    assign source_bypass_tag[i*TAG_W +: TAG_W] = bypass;
                end
            end
        end

        // an eliminated writer passes on its source 0, which never comes from another eliminated move
        for (i = 0; i < 6; i = i + 1) begin : resolve
            wire [6*TAG_W-1:0] source_base;
            wire [5:0]         source_parity;
            wire [5:0]         old_writer;

            for (m = 0; m < 6; m = m + 1) begin : source
                assign source_base[m*TAG_W +: TAG_W] = base_tag[(m*4)*TAG_W +: TAG_W];
                assign source_parity[m] = base_parity[m*4];
            end

            for (r = 0; r < 4; r = r + 1) begin : read
                localparam P = i * 4 + r;

                assign final_tag[P*TAG_W +: TAG_W] = (|(writer[P*6 +: 6] & elim)) ? pick(writer[P*6 +: 6], source_base)
                                                                                   : base_tag[P*TAG_W +: TAG_W];
            end

            assign src_tag[(i*3)*TAG_W +: 3*TAG_W] = final_tag[(i*4)*TAG_W +: 3*TAG_W];
            assign old_tag[i*TAG_W +: TAG_W] = final_tag[(i*4+3)*TAG_W +: TAG_W];
            assign new_tag[i*TAG_W +: TAG_W] = elim[i] ? base_tag[(i*4)*TAG_W +: TAG_W] : lane_tag[i*TAG_W +: TAG_W];

            assign old_writer = writer[(i*4+3)*6 +: 6];
            assign old_parity[i] = (|(old_writer & elim)) ? |(old_writer & source_parity) : base_parity[i*4+3];
            assign new_parity[i] = elim[i] ? base_parity[i*4] : lane_parity[i];
        end
    endgenerate

endmodule

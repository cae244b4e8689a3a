// Hit clusterer shared definitions

package hitclust_pkg;

    // Sizes
    localparam int N_CLUSTERS = 48;
    localparam int MERGE_GROUPS = 4;
    localparam int LABEL_BITS = $clog2(N_CLUSTERS);
    localparam int SLOT_BITS  = 10;
    localparam int TIME_BITS  = 22;
    localparam int STAMP_BITS = 14;
    localparam int COUNT_BITS = 11;

    // Busy rises when fewer labels or record slots than this are free, counting hits in flight
    localparam int RESERVE = 8;

    // Table queue depth, the fill at which busy rises and the fill below which header reads may
    // join, both counted with the hits in flight. Up to three hits still arrive after busy rises,
    // so a hit accepted while busy is low always finds room.
    localparam int QUEUE_DEPTH = 16;
    localparam int QUEUE_BUSY = QUEUE_DEPTH - 3;
    localparam int QUEUE_HEADER = QUEUE_DEPTH - 5;

    // Skip list entries. A hot pixel holds one entry per hit for nine cycles, five at full rate, and
    // busy keeps room for the hits before MG and three more.
    localparam int SKIP_DEPTH = 10;

    // Hit as received, 40 bits
    typedef struct packed {
        logic [7:0]            col;
        logic [7:0]            row;
        logic [STAMP_BITS-1:0] stamp;
        logic [9:0]            tot;
    } hit_t;

    // Member record, 48 bits over u_rec_hi and u_rec_lo
    typedef struct packed {
        logic [TIME_BITS-1:0] time_ext;
        logic [9:0]           tot;
        logic [7:0]           row;
        logic [7:0]           col;
    } record_t;

    // Table entry per root; the head of a list is never a no-erase member
    typedef struct packed {
        logic [SLOT_BITS-1:0]  head;
        logic [SLOT_BITS-1:0]  tail;
        logic [COUNT_BITS-1:0] count;
        logic [TIME_BITS-1:0]  first;
    } entry_t;

    // Table operations
    typedef enum logic {
        OP_JOIN   = 1'b0,
        OP_HEADER = 1'b1
    } op_kind_t;

    // Merged roots carried by a join, besides the surviving root
    typedef struct packed {
        logic                                no_erase;
        logic [2:0]                          valid;
        logic [2:0][LABEL_BITS-1:0]          label;
    } join_info_t;

    typedef struct packed {
        op_kind_t              kind;
        logic [LABEL_BITS-1:0] root;
        logic [SLOT_BITS-1:0]  slot;
        join_info_t            info;
    } table_op_t;

    // Map byte of a pixel
    function automatic logic [7:0] map_byte(input logic [LABEL_BITS-1:0] label);
        map_byte = 8'h80 | 8'(label);
    endfunction

endpackage

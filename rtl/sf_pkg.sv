// Shared types, encodings and the signature hash of the snoop filter slice.
package sf_pkg;

  // ADDRESS FIELDS
  localparam int ADDR_W = 42;
  localparam int TAG_W = 31;
  localparam int SET_W = 8;
  localparam int BANKS = 8;
  localparam int CORES = 4;
  localparam int THREADS = 8;
  localparam int ID_W = 8;

  // ENCODINGS
  localparam logic SNP_READ = 1'b0;
  localparam logic SNP_INVAL = 1'b1;

  localparam logic [2:0] UPD_FILL = 3'd0;
  localparam logic [2:0] UPD_TXRD = 3'd1;
  localparam logic [2:0] UPD_TXWR = 3'd2;
  localparam logic [2:0] UPD_EVICT = 3'd3;
  localparam logic [2:0] UPD_ACK = 3'd4;

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_READ_HIT_WRITE_SET = 3'd1;
  localparam logic [2:0] CAUSE_INVAL_HIT_SET = 3'd2;
  localparam logic [2:0] CAUSE_INVAL_HIT_SIGNATURE = 3'd3;
  localparam logic [2:0] CAUSE_WRITE_SET_EVICTED = 3'd4;
  localparam logic [2:0] CAUSE_CAPACITY = 3'd5;
  localparam logic [2:0] CAUSE_BUSY = 3'd6;

  // Request sources, in processing order within one slot
  localparam logic [2:0] SRC_SNOOP = 3'd0;
  localparam logic [2:0] SRC_UPD0 = 3'd1;

  // ENTRY LAYOUT
  // One way: tag, presence, pending, then read, write and epoch bits per thread
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [CORES-1:0] presence;
    logic [CORES-1:0] pending;
    logic [THREADS-1:0] read;
    logic [THREADS-1:0] write;
    logic [THREADS-1:0] epoch;
  } way_t;

  // One SRAM word: top bit zero, replacement bit, way 1, way 0
  typedef struct packed {
    logic spare;
    logic replace;
    way_t way1;
    way_t way0;
  } set_t;

  // REQUEST TO A BANK
  typedef struct packed {
    logic valid;
    logic [2:0] src;
    logic snoop_op;
    logic [2:0] upd_op;
    logic [2:0] thread;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
  } bank_req_t;

  // SIGNATURE HASH
  function automatic logic [11:0] sig_hash12(input logic [ADDR_W-1:0] addr, input int partition);
    logic [ADDR_W-1:0] rotated;
    logic [ADDR_W-1:0] mixed;
    int rotation;
    rotation = 11 * partition + 5;
    rotated = (addr << rotation) | (addr >> (ADDR_W - rotation));
    mixed = addr ^ rotated;
    return mixed[11:0] ^ mixed[23:12] ^ mixed[35:24] ^ {6'b0, mixed[41:36]};
  endfunction

  // Partition index of a line, for a partition of n bits (at most 256)
  function automatic logic [7:0] sig_index(input logic [ADDR_W-1:0] addr, input int partition, input int n);
    logic [11:0] hash;
    hash = sig_hash12(addr, partition);
    return 8'(hash % 12'(n));
  endfunction

  // RESULT OF A BANK'S COMPARE STAGE
  // Registered at the end of the compare cycle, so valid in the conflict cycle
  typedef struct packed {
    logic valid;
    logic [2:0] src;
    logic inval;                       // snoop is INVAL, so signatures are checked
    logic hit;
    logic [CORES-1:0] presence;
    logic [THREADS-1:0] abort_mask;
    logic [2:0] abort_cause;
    logic [THREADS-1:0] sig_mask;      // threads whose signature takes the line
    logic [3:0][7:0] sig_index;        // partition indexes of that line
    logic recall_valid;
    logic [ADDR_W-1:0] recall_addr;
    logic [CORES-1:0] recall_presence;
    logic release_place;               // FILL that made no recall
  } bank_res_t;

endpackage

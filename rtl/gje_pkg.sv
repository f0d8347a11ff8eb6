// Engine-wide sizes, codes and the key hash
package gje_pkg;

  // sizing
  localparam int COLUMNS = 4;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SCAN_CHAINS = 8;

  // tuple fields
  localparam int KEY_WIDTH = 32;
  localparam int MEASURE_WIDTH = 32;
  localparam int OP_WIDTH = 3;

  // slice cache
  localparam int SLICE_ENTRIES = 64;
  localparam int SLICE_INDEX_WIDTH = 6;
  localparam int PARTIAL_WIDTH = 48;
  localparam int VICTIM_WIDTH = KEY_WIDTH + COLUMNS * PARTIAL_WIDTH;
  // A place turns over in five cycles at best, so a queue of five can take a
  // victim in every cycle. Eleven places per slice keep every throughput
  // figure above its bar and fit the partition's outline at 62% utilization.
  localparam int VICTIM_QUEUE_DEPTH = 5;
  localparam int VICTIM_STORE_PLACES = 11;
  // level bits beside each request bit (at least two, three and four victims):
  // the matcher never has more than three grants in flight
  localparam int WAITING_WIDTH = 3;

  // join bank
  localparam int BANK_SETS = 256;
  localparam int BANK_SET_WIDTH = 8;
  localparam int BANK_WAYS = 4;
  localparam int BANK_SLOTS = BANK_SETS * BANK_WAYS;
  localparam int ACCUMULATOR_WIDTH = 64;
  localparam int RESULT_WIDTH = KEY_WIDTH + COLUMNS * ACCUMULATOR_WIDTH;
  // m_axis_tdata keeps four columns at every COLUMNS
  localparam int RESULT_PORT_WIDTH = KEY_WIDTH + 4 * ACCUMULATOR_WIDTH;

  // credits and fixed latencies
  localparam int LANE_CREDITS = 8;
  localparam int BUILD_CREDITS = 4;
  localparam int RESULT_CREDITS = 4;
  localparam int STATUS_LAG = 4;
  localparam int DRAIN_WAIT = 14;

  // column operations
  localparam logic [1:0] OP_SUM = 2'd0;
  localparam logic [1:0] OP_COUNT = 2'd1;
  localparam logic [1:0] OP_MIN = 2'd2;
  localparam logic [1:0] OP_MAX = 2'd3;

  // s_axis_tuser[7:4]
  localparam logic [3:0] PACKET_TUPLES = 4'd0;
  localparam logic [3:0] PACKET_COLUMN_OPS = 4'd1;
  localparam logic [3:0] PACKET_BUILD = 4'd2;
  localparam logic [3:0] PACKET_FLUSH = 4'd3;
  localparam logic [3:0] PACKET_DRAIN = 4'd4;

  // reply status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_OUT_OF_PHASE = 4'd1;
  localparam logic [3:0] STATUS_UNKNOWN_PACKET = 4'd2;

  // m_axis_tuser[3:2]
  localparam logic [1:0] RECORD_RESULT = 2'd0;
  localparam logic [1:0] RECORD_SUMMARY = 2'd1;
  localparam logic [1:0] RECORD_REPLY = 2'd2;

  // build outcomes
  localparam logic [1:0] BUILD_STORED = 2'd0;
  localparam logic [1:0] BUILD_DUPLICATE = 2'd1;
  localparam logic [1:0] BUILD_REJECTED = 2'd2;

  // Key XOR rotl13 XOR rotl23 is a bijection, because 1 + x^13 + x^23 is odd at x = 1.
  function automatic logic [KEY_WIDTH-1:0] key_hash(input logic [KEY_WIDTH-1:0] key);
    key_hash = key ^ {key[18:0], key[31:19]} ^ {key[8:0], key[31:9]};
  endfunction

  function automatic logic [SLICE_INDEX_WIDTH-1:0] slice_index(input logic [KEY_WIDTH-1:0] key);
    logic [KEY_WIDTH-1:0] hash;
    hash = key_hash(key);
    slice_index = hash[5:0];
  endfunction

  function automatic logic [1:0] bank_of(input logic [KEY_WIDTH-1:0] key);
    logic [KEY_WIDTH-1:0] hash;
    hash = key_hash(key);
    bank_of = hash[7:6];
  endfunction

  function automatic logic [BANK_SET_WIDTH-1:0] bank_set(input logic [KEY_WIDTH-1:0] key);
    logic [KEY_WIDTH-1:0] hash;
    hash = key_hash(key);
    bank_set = hash[15:8];
  endfunction

endpackage

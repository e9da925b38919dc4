package cqs_pkg;

  localparam int QUEUE_BITS = 11;
  localparam int INDEX_BITS = 9;
  localparam int ENTRIES = 512;
  localparam int WINDOW_SLOTS = 4;
  localparam int LINK_ENTRIES = 24;

  // link entries kept free for claims that the room flag does not see yet. Completions and
  // credit returns are counted a cycle late and stopped through their ready registers, and a
  // requeue can claim one more in each of those cycles, which makes eight at most.
  localparam int LINK_MARGIN = 9;

  typedef logic [QUEUE_BITS-1:0] queue_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [1:0] slot_t;

  // context word, one per queue
  typedef struct packed {
    logic [4:0]  spare;
    logic        valid;
    index_t      tail;
    index_t      head;
    logic        active;
    queue_t      next;
    logic [11:0] credits;
    logic [7:0]  deficit;
    logic [7:0]  quantum;
  } context_t;

  // status word, one per queue
  typedef struct packed {
    logic [9:0]  stamp;
    logic [7:0]  count;
    logic [15:0] sq_head;
  } status_t;

  // response buffer entry
  typedef struct packed {
    logic [1:0]  spare;
    index_t      next;
    logic [20:0] queue_word;
    logic [31:0] dword3;
    logic [31:0] dword1;
    logic [31:0] dword0;
  } entry_t;

  typedef enum logic [2:0] {
    CTX_GRANT,
    CTX_ADVANCE,
    CTX_LINK,
    CTX_QUANTUM,
    CTX_APPEND,
    CTX_CREDIT
  } ctx_kind_t;

  typedef enum logic [1:0] {
    STS_CAPSULE,
    STS_SQ_HEAD,
    STS_SCRUB
  } sts_kind_t;

  // argument by kind
  //   grant      slot in 1:0
  //   advance    next index in 8:0, hold in 9, slot in 11:10
  //   link       successor queue in 10:0
  //   quantum    value in 7:0, write in 8
  //   append     free indices in 8:0 and 17:9
  //   credit     credits returned in 11:0
  // an urgent operation has waited long enough to go ahead of everything but a forced drain
  typedef struct packed {
    logic        valid;
    logic        urgent;
    ctx_kind_t   kind;
    queue_t      queue;
    logic [17:0] arg;
  } ctx_op_t;

  localparam int URGENT_WAIT = 7;

  // argument by kind
  //   capsule    more pending in 0
  //   sq head    value in 15:0
  typedef struct packed {
    logic        valid;
    sts_kind_t   kind;
    queue_t      queue;
    logic [15:0] arg;
  } sts_op_t;

  // one bank loop result, valid for one cycle
  typedef struct packed {
    logic        valid;
    ctx_kind_t   kind;
    queue_t      queue;
    logic        activate;
    logic        report;
    logic        granted;
    logic        hold;
    logic        left;
    slot_t       slot;
    index_t      first_index;
    index_t      second_index;
    logic        third_valid;
    index_t      third_index;
    logic        overflow;
    logic [7:0]  quantum;
  } ctx_result_t;

  // a grant waiting for the capsule builder
  typedef struct packed {
    logic        valid;
    queue_t      queue;
    index_t      entry;
    index_t      tail;
    logic [11:0] credits;
    logic        hold;
    slot_t       slot;
  } grant_t;

  typedef struct packed {
    logic        valid;
    sts_kind_t   kind;
    queue_t      queue;
    logic [15:0] sq_head;
    logic [7:0]  count;
    logic [9:0]  age;
    logic        flag;
    logic        overflow;
  } sts_result_t;

endpackage

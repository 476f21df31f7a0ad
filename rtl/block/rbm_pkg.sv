// Receive buffer manager types

package rbm_pkg;

  // sizes
  localparam int CONNECTIONS     = 4096;
  localparam int ENGINES         = 4;
  localparam int ENGINE_RECORDS  = CONNECTIONS / ENGINES;
  localparam int BUFFERS         = 32768;
  localparam int BANKS           = 8;
  localparam int BANK_RECORDS    = BUFFERS / BANKS;
  localparam int PORTS           = 2;
  localparam int COMPLETION_RINGS = 4;
  localparam int RETURN_RINGS    = 3;
  localparam int WINDOW_SUM_LIMIT = 28672;
  localparam int PREFETCH_DEPTH  = 8;

  // buffer handle
  typedef struct packed {
    logic [15:0] generation;
    logic        reserved;
    logic [14:0] id;
  } handle_t;

  localparam handle_t NULL_HANDLE = '0;

  // ownership record states
  typedef enum logic [1:0] {
    BUF_FREE     = 2'd0,
    BUF_RESERVED = 2'd1,
    BUF_GRANTED  = 2'd2
  } buffer_state_t;

  typedef struct packed {
    logic [1:0]    spare;
    logic [11:0]   link;
    logic [15:0]   generation;
    buffer_state_t state;
  } ownership_t;

  // segment request from a port
  typedef enum logic {
    SEG_DATA = 1'b0,
    SEG_SYNC = 1'b1
  } segment_kind_t;

  typedef struct packed {
    segment_kind_t kind;
    logic [11:0]   connection;
    logic [15:0]   message;
    logic [15:0]   index;
    logic [15:0]   sequence_number;
    logic [10:0]   length;
    logic          first;
    logic          last;
  } segment_t;

  // completion status codes
  typedef enum logic [2:0] {
    CPL_OK             = 3'd0,
    CPL_MESSAGE_ABORTED = 3'd1,
    CPL_PORT_DOWN      = 3'd2,
    CPL_FRAME_LOST     = 3'd3
  } completion_status_t;

  // completion descriptor, echoed by the port after its payload write is accepted
  typedef struct packed {
    logic [1:0]         ring;
    logic               abort_previous;
    logic               has_entry;
    handle_t            handle;
    logic [11:0]        connection;
    logic [10:0]        length;
    logic               first;
    logic               last;
    completion_status_t status;
  } completion_t;

  // segment response to a port
  typedef enum logic [1:0] {
    RSP_GRANT = 2'd0,
    RSP_RETRY = 2'd1,
    RSP_DROP  = 2'd2
  } response_code_t;

  // reason of a rejected return
  localparam logic [1:0] REJECT_MALFORMED   = 2'd1;
  localparam logic [1:0] REJECT_NOT_GRANTED = 2'd2;
  localparam logic [1:0] REJECT_STALE       = 2'd3;

  typedef struct packed {
    response_code_t code;
    logic           completion_valid;
    completion_t    completion;
  } segment_response_t;

  // connection record fields as seen by register reads
  typedef struct packed {
    logic [14:0] high_water;
    logic        below;
    logic        enable;
    logic        port;
    logic [1:0]  consumer;
    logic [14:0] window;
    logic [14:0] outstanding;
    logic [15:0] expected;
    logic [15:0] limit;
    logic        open;
    logic [11:0] message;
    logic [11:0] next_index;
    logic        pending;
  } connection_record_t;

  // connection configuration written by software
  typedef struct packed {
    logic        enable;
    logic        port;
    logic [1:0]  consumer;
    logic [14:0] window;
  } connection_config_t;

  // engine event pulses, summed into counters by the register file
  typedef struct packed {
    logic granted;
    logic retry;
    logic late;
    logic overrun;
    logic disabled;
    logic wrong_port;
    logic orphan;
    logic sync;
    logic gap;
    logic message_aborted;
    logic port_abort;
  } engine_events_t;

  // bank event pulses
  typedef struct packed {
    logic accepted;
    logic not_granted;
    logic stale;
  } bank_events_t;

  // completion entry word 1
  function automatic logic [31:0] completion_word1(completion_t c, logic phase);
    return {phase, 3'b000, c.status, c.last, c.first, c.length, c.connection};
  endfunction

endpackage

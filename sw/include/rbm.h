/* Host library for the receive buffer manager */
#ifndef RBM_H
#define RBM_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>

/* Results */

enum rbm_result {
    RBM_OK             = 0,
    RBM_ERROR_SYSTEM   = -1,   /* a system call failed, errno kept in the text */
    RBM_ERROR_ARGUMENT = -2,   /* bad name, index, length or value */
    RBM_ERROR_TIMEOUT  = -3,   /* a response did not come, the bridge was resynchronized */
    RBM_ERROR_LOST     = -4,   /* resynchronization failed three times */
    RBM_ERROR_REFUSED  = -5,   /* the peer refused us (second client, bad batch) */
    RBM_ERROR_CLOSED   = -6,   /* the peer closed the connection */
    RBM_ERROR_LOCKED   = -7,   /* another process holds the device */
    RBM_ERROR_ACCESS   = -8,   /* BRIDGE_ERRORS moved during the batch */
    RBM_ERROR_BUSY     = -9,   /* a busy bit did not clear in time */
    RBM_ERROR_PROTOCOL = -10   /* malformed message or command stream */
};

const char *rbm_result_name(int result);

/* Register list, one entry per address */

enum rbm_access { RBM_RO, RBM_RW, RBM_WO, RBM_CNT };

enum rbm_register {
#define RBM_REGISTER(name, address, access) RBM_REG_##name = address,
#include "registers.def"
#undef RBM_REGISTER
};

/* counters in list order, RBM_COUNTER_<name> indexes struct rbm_counters */
enum rbm_counter {
#define RBM_REGISTER(name, address, access) RBM_REGISTER_##access(name)
#define RBM_REGISTER_RO(name)
#define RBM_REGISTER_RW(name)
#define RBM_REGISTER_WO(name)
#define RBM_REGISTER_CNT(name) RBM_COUNTER_##name,
#include "registers.def"
#undef RBM_REGISTER
#undef RBM_REGISTER_RO
#undef RBM_REGISTER_RW
#undef RBM_REGISTER_WO
#undef RBM_REGISTER_CNT
    RBM_COUNTERS
};

struct rbm_register_info {
    const char *name;
    uint16_t address;
    enum rbm_access access;
};

size_t rbm_register_count(void);
const struct rbm_register_info *rbm_register_at(size_t index);
/* by name (case ignored) or NULL */
const struct rbm_register_info *rbm_register_find(const char *name);
/* by address or NULL */
const struct rbm_register_info *rbm_register_by_address(uint16_t address);
const char *rbm_counter_name(enum rbm_counter counter);
uint16_t rbm_counter_address(enum rbm_counter counter);

/* Per-instance register addresses */

#define RBM_CQ_CONTROL(k)        ((uint16_t)(0x200 + 0x20 * (k)))
#define RBM_CQ_STATUS(k)         ((uint16_t)(0x204 + 0x20 * (k)))
#define RBM_CQ_PRODUCER(k)       ((uint16_t)(0x208 + 0x20 * (k)))
#define RBM_CQ_CONSUMER(k)       ((uint16_t)(0x20C + 0x20 * (k)))
#define RBM_RR_CONTROL(r)        ((uint16_t)(0x280 + 0x20 * (r)))
#define RBM_RR_PRODUCER(r)       ((uint16_t)(0x288 + 0x20 * (r)))
#define RBM_RR_CONSUMER(r)       ((uint16_t)(0x28C + 0x20 * (r)))
#define RBM_PORT_REGISTER(p, a)  ((uint16_t)((a) + 0x40 * (p)))  /* a = RBM_REG_PORT0_* */
#define RBM_EMU_REGISTER(e, a)   ((uint16_t)((a) + 0x40 * (e)))  /* a = RBM_REG_EMU0_* */

/* Device constants */

#define RBM_ID_VALUE             0x52424D01u
#define RBM_ACCESS_ERROR         0xBADACCE5u
#define RBM_CONNECTIONS          4096u
#define RBM_BUFFERS              32768u
#define RBM_BUFFER_BYTES         2048u
#define RBM_COMPLETION_RINGS     4u
#define RBM_RETURN_RINGS         3u
#define RBM_CQ_BASE(k)           (0x4000000u + 0x80000u * (uint32_t)(k))
#define RBM_RR_BASE(r)           (0x4200000u + 0x20000u * (uint32_t)(r))
#define RBM_HOST_AREA            0x4300000u
#define RBM_MEMORY_BYTES         0x8000000u
#define RBM_TRACE_DEPTH          12288u
#define RBM_WINDOW_LIMIT         28672u

/* bridge opcodes and command limits */
#define RBM_OP_REGISTER_WRITE    0x01u
#define RBM_OP_REGISTER_READ     0x02u
#define RBM_OP_MEMORY_READ       0x03u
#define RBM_OP_MEMORY_WRITE      0x04u
#define RBM_OP_TRACE_READ        0x05u
#define RBM_COMMAND_WORDS_MAX    65535u

/* recovery times, in transport nanoseconds */
#define RBM_RESPONSE_TIMEOUT_NS  10000000ull
#define RBM_QUIET_NS             2000000ull
#define RBM_RESYNC_ATTEMPTS      3u
#define RBM_BUSY_TIMEOUT_NS      100000000ull

/* Bridge transport
 *
 * A transport moves the bridge's 32-bit words and keeps the time. send()
 * takes what it can without blocking and returns the count taken (0 when
 * full). receive() waits until at least one word is there or the transport
 * time reaches deadline_ns, and returns the count read (0 at the deadline).
 * Both return an rbm_result below zero on failure. now() is the transport
 * time in nanoseconds. close() releases the context. */
struct rbm_transport {
    void *context;
    long (*send)(void *context, const uint32_t *words, size_t count);
    long (*receive)(void *context, uint32_t *words, size_t capacity, uint64_t deadline_ns);
    uint64_t (*now)(void *context);
    void (*close)(void *context);
};

struct rbm;

/* open "sim:PATH" or "dev:PATH" exclusively; NULL with rbm_open_error() on failure */
struct rbm *rbm_open(const char *name);
/* wrap a caller's transport; the bridge owns it from now on */
struct rbm *rbm_open_transport(const struct rbm_transport *transport);
/* run every batch through rbm-consume's control socket at PATH */
struct rbm *rbm_open_control(const char *path);
const char *rbm_open_error(void);
void rbm_close(struct rbm *bridge);

/* text of the last failure on this bridge */
const char *rbm_error_text(const struct rbm *bridge);

/* Time, from the transport only */

uint64_t rbm_now(struct rbm *bridge);
/* wait, reading and counting stray words all along */
int rbm_sleep(struct rbm *bridge, uint64_t duration_ns);

/* Recovery
 *
 * Quiet for RBM_QUIET_NS, write a random value to BRIDGE_SCRATCH, read it
 * back and read BRIDGE_DROPPED, dropping words until the value comes. Up to
 * RBM_RESYNC_ATTEMPTS tries, then RBM_ERROR_LOST. A batch whose response
 * stops for RBM_RESPONSE_TIMEOUT_NS runs this itself and fails with
 * RBM_ERROR_TIMEOUT; rbm_last_dropped() then holds the count. */
int rbm_resync(struct rbm *bridge, uint32_t *dropped);
uint32_t rbm_last_dropped(const struct rbm *bridge);

struct rbm_statistics {
    uint64_t batches;
    uint64_t words_sent;
    uint64_t words_received;
    uint64_t stray_words;
    uint64_t resyncs;
};

void rbm_get_statistics(const struct rbm *bridge, struct rbm_statistics *statistics);

/* Batches
 *
 * Commands are queued and run as one transfer. Responses are matched in
 * command order and stored through the caller's pointers, which must stay
 * valid until rbm_run() returns. A batch holding register accesses or
 * memory reads is bracketed by two reads of BRIDGE_ERRORS. If they differ,
 * rbm_run() fails with RBM_ERROR_ACCESS and rbm_batch_errors() gives the
 * difference; otherwise a read of 0xBADACCE5 is a real value. Memory
 * accesses are split into commands of at most 65,535 words. rbm_run()
 * empties the batch, which can then be filled again. */

struct rbm_batch;

struct rbm_batch *rbm_batch_new(struct rbm *bridge);
void rbm_batch_free(struct rbm_batch *batch);
void rbm_batch_clear(struct rbm_batch *batch);

int rbm_queue_write(struct rbm_batch *batch, uint16_t address, uint32_t value);
int rbm_queue_read(struct rbm_batch *batch, uint16_t address, uint32_t *value);
int rbm_queue_memory_write(struct rbm_batch *batch, uint32_t byte_address,
                           const uint32_t *words, size_t count);
int rbm_queue_memory_read(struct rbm_batch *batch, uint32_t byte_address,
                          uint32_t *words, size_t count);
/* raw 36-bit entries, kind in bits 35:32 */
int rbm_queue_trace_read(struct rbm_batch *batch, uint64_t *entries, size_t count);

/* command words as they go on the wire, responses to the caller; no bracket */
int rbm_queue_raw(struct rbm_batch *batch, const uint32_t *words, size_t count,
                  uint32_t *responses, size_t capacity);

size_t rbm_batch_command_words(const struct rbm_batch *batch);
size_t rbm_batch_response_words(const struct rbm_batch *batch);
int rbm_run(struct rbm_batch *batch);
/* BRIDGE_ERRORS movement seen by the last run */
uint32_t rbm_batch_errors(const struct rbm_batch *batch);

/* response words owed by a command stream, or RBM_ERROR_PROTOCOL if it is
 * cut short or holds an undefined opcode */
long rbm_response_words(const uint32_t *words, size_t count);

/* Control socket of rbm-consume
 *
 * rbm_control_listen() binds a listening Unix socket. For each readable
 * client, rbm_control_serve() takes one WORDS message, runs it on the bridge
 * as a batch of its own and replies with one WORDS message holding exactly
 * its responses, or REFUSED with a reason. A batch that writes RESET_CONTROL
 * with the usb reset bit is followed by a resync before the reply; if that
 * fails, the client is refused and the resync's result returned. It returns
 * RBM_ERROR_CLOSED when the client has gone; a refused batch is not an error
 * of the server. */
int rbm_control_listen(const char *path);
int rbm_control_serve(struct rbm *bridge, int client);

/* Status and totals */

struct rbm_status {
    uint32_t id;
    uint32_t status;
    bool ready;
    bool high_water_busy;
    bool scan_busy[2];
    uint32_t reset_status;
    bool pll_locked;
    bool memory_fault;
    uint32_t port_link[2];       /* bit 0 up, bit 1 down, bit 2 abort done */
    uint32_t core_resets;        /* BRIDGE_CORE_RESETS */
};

int rbm_read_status(struct rbm *bridge, struct rbm_status *status);
/* write SNAPSHOT, then read both totals in the same batch */
int rbm_snapshot(struct rbm *bridge, uint32_t *free_total, uint32_t *inflight_total);

/* Counters, every one in one batch */

struct rbm_counters {
    uint32_t value[RBM_COUNTERS];
};

int rbm_read_counters(struct rbm *bridge, struct rbm_counters *counters);

/* Connections */

struct rbm_conn_config {
    bool enable;
    unsigned port;       /* 0, 1 */
    unsigned consumer;   /* ring 0..3 */
    unsigned window;     /* 0..32767 */
};

struct rbm_conn_state {
    uint32_t raw[5];     /* CONN_STATE0..4 */
    uint16_t expected;
    uint16_t limit;
    uint16_t outstanding;
    uint16_t window;
    bool enable;
    unsigned port;
    unsigned consumer;
    bool open;
    bool pending;
    uint16_t message;
    uint16_t next_index;
    uint16_t high_water;
};

uint32_t rbm_conn_config_word(const struct rbm_conn_config *config);
void rbm_conn_decode(const uint32_t raw[5], struct rbm_conn_state *state);

/* Each command is followed in its batch by reads of CONN_COMMAND until busy
 * must have cleared; a command still busy is polled and the rest of the
 * range run again. A read-and-clear cannot be run twice, so a range of them
 * that finds a command still busy fails with RBM_ERROR_BUSY. */
int rbm_conn_write(struct rbm *bridge, unsigned connection,
                   const struct rbm_conn_config *config, bool *refused);
int rbm_conn_read(struct rbm *bridge, unsigned connection, struct rbm_conn_state *state);
int rbm_conn_read_clear(struct rbm *bridge, unsigned connection, struct rbm_conn_state *state);

/* count connections from first; refused may be NULL */
int rbm_conn_write_range(struct rbm *bridge, unsigned first, size_t count,
                         const struct rbm_conn_config *configs, bool *refused);
int rbm_conn_read_range(struct rbm *bridge, unsigned first, size_t count,
                        struct rbm_conn_state *states);
int rbm_conn_read_clear_range(struct rbm *bridge, unsigned first, size_t count,
                              struct rbm_conn_state *states);

/* start the clear of every mark and wait for STATUS bit 1 to fall */
int rbm_high_water_clear(struct rbm *bridge);

/* Rings */

/* disable, set the size, enable and wait for CQk_STATUS ready */
int rbm_cq_setup(struct rbm *bridge, unsigned ring, unsigned size_log2);
int rbm_cq_disable(struct rbm *bridge, unsigned ring);
int rbm_cq_wait_ready(struct rbm *bridge, unsigned ring, uint64_t timeout_ns);
int rbm_cq_indexes(struct rbm *bridge, unsigned ring, uint32_t *producer, uint32_t *consumer);
int rbm_cq_set_consumer(struct rbm *bridge, unsigned ring, uint32_t consumer);

/* disable, set the size and enable */
int rbm_rr_setup(struct rbm *bridge, unsigned ring, unsigned size_log2);
int rbm_rr_disable(struct rbm *bridge, unsigned ring);
int rbm_rr_indexes(struct rbm *bridge, unsigned ring, uint32_t *producer, uint32_t *consumer);
int rbm_rr_set_producer(struct rbm *bridge, unsigned ring, uint32_t producer);

/* completion entry and handle */
struct rbm_completion {
    uint32_t handle;
    unsigned connection;
    unsigned length;
    bool first;
    bool last;
    unsigned status;     /* 0 OK, 1 message aborted, 2 port down, 3 frame lost */
    bool phase;
};

void rbm_completion_decode(const uint32_t words[2], struct rbm_completion *entry);
#define RBM_HANDLE_GENERATION(h) ((uint16_t)((h) >> 16))
#define RBM_HANDLE_BUFFER(h)     ((uint32_t)(h) & 0x7FFFu)
#define RBM_HANDLE_RESERVED(h)   (((uint32_t)(h) >> 15) & 1u)

/* MDIO */

int rbm_mdio_read(struct rbm *bridge, unsigned port, unsigned phy, unsigned reg, uint16_t *value);
int rbm_mdio_write(struct rbm *bridge, unsigned port, unsigned phy, unsigned reg, uint16_t value);

/* Resets */

enum rbm_domain {
    RBM_DOMAIN_MEM = 1,
    RBM_DOMAIN_RX0 = 2,
    RBM_DOMAIN_RX1 = 3,
    RBM_DOMAIN_TX0 = 4,
    RBM_DOMAIN_TX1 = 5
};

/* set or clear the held bit of one domain, keeping the others */
int rbm_reset_domain(struct rbm *bridge, enum rbm_domain domain, bool asserted);
/* pulse the core reset, wait the quiet time, resync, wait for STATUS ready */
int rbm_reset_core(struct rbm *bridge);
/* pulse the usb reset, wait the quiet time and resync */
int rbm_reset_usb(struct rbm *bridge);

/* Consumer emulators */

struct rbm_emulator_settings {
    bool enable;
    bool inject;
    uint16_t delay;          /* minimum, core cycles */
    uint16_t delay_span;     /* added random span, core cycles */
    uint8_t duplicates;      /* per 256 returns */
    uint8_t stale;
    uint8_t malformed;
    uint32_t seed;
};

struct rbm_emulator_counts {
    uint32_t returned;
    uint32_t duplicates;
    uint32_t stale;
    uint32_t malformed;
    uint32_t completions;
};

int rbm_emulator_write(struct rbm *bridge, unsigned emulator,
                       const struct rbm_emulator_settings *settings);
int rbm_emulator_read(struct rbm *bridge, unsigned emulator,
                      struct rbm_emulator_settings *settings, struct rbm_emulator_counts *counts);

/* Trace */

#define RBM_TRACE_SOURCES        10u
#define RBM_TRACE_KIND_TRIGGER   13u
#define RBM_TRACE_KIND_LOST      14u
#define RBM_TRACE_KIND_TIME      15u

struct rbm_trace_settings {
    unsigned select;             /* trigger select 0..15 */
    uint32_t post_trigger;
    uint32_t source_enable;      /* bits 9:0 */
    uint32_t filter_sources;
    uint32_t filter_mask;
    uint32_t filter_value;
    uint32_t match_source;
    uint32_t match_mask;
    uint32_t match_value;
};

struct rbm_trace_state {
    uint32_t control;
    bool capturing;
    unsigned select;
    bool triggered;
    bool done;
    uint32_t count;
};

/* a decoded entry; fields that the kind does not carry are zero */
struct rbm_trace_event {
    unsigned kind;               /* source 0..9, or a mark kind */
    uint32_t data;
    uint32_t time_base;          /* count of the time mark before it */
    unsigned code;               /* responses: 0 GRANT, 1 RETRY, 2 DROP */
    bool completion_valid;
    bool abort_previous;
    unsigned connection;
    unsigned buffer;
    unsigned status;
    bool first;
    bool last;
    unsigned limit;
    uint32_t handle;
    unsigned reason;             /* rejections: 1 malformed, 2 not granted, 3 stale */
    unsigned window;
    unsigned lost;
};

/* write the filter and match registers, then TRACE_CONTROL with bit 0 */
int rbm_trace_arm(struct rbm *bridge, const struct rbm_trace_settings *settings);
int rbm_trace_stop(struct rbm *bridge);
int rbm_trace_state(struct rbm *bridge, struct rbm_trace_state *state);
/* take every held entry out; *entries is malloc'd and the caller frees it */
int rbm_trace_upload(struct rbm *bridge, uint64_t **entries, size_t *count);
/* decode one entry; time_base carries the last time mark across calls */
void rbm_trace_decode(uint64_t entry, uint32_t *time_base, struct rbm_trace_event *event);
/* one line of text, without newline */
int rbm_trace_format(const struct rbm_trace_event *event, char *text, size_t size);

/* Port transport
 *
 * Whole Ethernet frames without preamble and FCS, 60 to 1,514 bytes.
 * receive() returns the frame length, 0 at the deadline, or an rbm_result.
 * phy() is for sim: only (RBM_PHY_DROP or RBM_PHY_CORRUPT of the next count
 * frames from us). */
struct rbm_port_transport {
    void *context;
    int (*send)(void *context, const void *frame, size_t length);
    long (*receive)(void *context, void *frame, size_t capacity, uint64_t deadline_ns);
    uint64_t (*now)(void *context);
    int (*phy)(void *context, unsigned action, uint32_t count);
    void (*close)(void *context);
};

struct rbm_port;

/* open "sim:PATH" or "raw:IFNAME"; NULL with rbm_open_error() on failure */
struct rbm_port *rbm_port_open(const char *name);
struct rbm_port *rbm_port_open_transport(const struct rbm_port_transport *transport);
int rbm_port_send(struct rbm_port *port, const void *frame, size_t length);
long rbm_port_receive(struct rbm_port *port, void *frame, size_t capacity, uint64_t deadline_ns);
uint64_t rbm_port_now(struct rbm_port *port);
int rbm_port_phy(struct rbm_port *port, unsigned action, uint32_t count);
const char *rbm_port_error_text(const struct rbm_port *port);
void rbm_port_close(struct rbm_port *port);

#define RBM_ETHERTYPE            0x88B5u

/* Clock monitor */

enum rbm_clock {
    RBM_CLOCK_RX0, RBM_CLOCK_RX1, RBM_CLOCK_USB, RBM_CLOCK_MEM, RBM_CLOCK_CAPTURE, RBM_CLOCK_CORE,
    RBM_CLOCKS
};

struct rbm_clocks {
    uint32_t windows;                 /* CLOCK_WINDOWS */
    uint32_t count[RBM_CLOCKS];       /* CLOCK_RX0 .. CLOCK_CORE */
    bool stopped[RBM_CLOCKS];         /* CLOCK_STOPPED bits, never set for the core clock */
};

/* "phy0_rxc", "phy1_rxc", "usb_clk", "mem_clk", "mem_capture_clk", "core_clk" */
const char *rbm_clock_name(enum rbm_clock clock);
/* counts per window at nominal: 125000, 125000, 100000, 125000, 125000, 50000 */
uint32_t rbm_clock_nominal(enum rbm_clock clock);
/* every monitor register in one batch */
int rbm_clocks_read(struct rbm *bridge, struct rbm_clocks *clocks);
/* read, wait until CLOCK_WINDOWS has moved on by two, read again and return that;
   RBM_ERROR_BUSY when the windows do not move within 10 ms of transport time */
int rbm_clocks_measure(struct rbm *bridge, struct rbm_clocks *clocks);

/* Clause 45 registers through registers 13 and 14 */
int rbm_mdio_read_mmd(struct rbm *bridge, unsigned port, unsigned phy, unsigned mmd, unsigned reg,
                      uint16_t *value);
int rbm_mdio_write_mmd(struct rbm *bridge, unsigned port, unsigned phy, unsigned mmd, unsigned reg,
                       uint16_t value);

/* Board self-test */

enum rbm_check_result { RBM_CHECK_PASS, RBM_CHECK_FAIL, RBM_CHECK_SKIPPED, RBM_CHECK_NOT_RUN };

/* in the order that rbmctl prints them: bridge_commands, bridge_id, bridge_data_lines, pll_lock,
   phy0_mdio, phy0_link, phy1_mdio, phy1_link, clock_core, clock_mem, clock_capture, clock_usb,
   clock_rx0, clock_rx1, clock_reference, sdram_data_lines, sdram_address_lines, sdram_pattern */
#define RBM_SELFTEST_CHECKS 18

struct rbm_selftest_options {
    unsigned phy_address[2];          /* 1 and 5 */
    bool pattern;                     /* run the pattern test (true) */
    uint32_t pattern_base;            /* byte address, multiple of 256 (0) */
    uint32_t pattern_bytes;           /* multiple of 256 (0x8000000, the whole 128 MB) */
};

struct rbm_selftest_check {
    const char *name;
    enum rbm_check_result result;
    char message[256];                /* after "fail: " or "skipped: ", may be set on a pass */
};

struct rbm_selftest_report {
    struct rbm_selftest_check checks[RBM_SELFTEST_CHECKS];
    bool passed;
    char refusal[128];                /* set, with RBM_ERROR_REFUSED, when a ring is enabled */
};

/* pass, fail, skipped, not_run */
const char *rbm_check_result_name(enum rbm_check_result result);
void rbm_selftest_defaults(struct rbm_selftest_options *options);
int rbm_selftest(struct rbm *bridge, const struct rbm_selftest_options *options,
                 struct rbm_selftest_report *report);
/* stop a running self-test at its next batch, after it has released the receive domains that it
   holds; safe in a signal handler */
void rbm_selftest_stop(int signal_number);

/* Receive-skew sweep */

struct rbm_sweep_field {
    bool clause45;
    unsigned mmd;                     /* clause 45 only */
    unsigned reg;
    unsigned high;
    unsigned low;                     /* high - low < 8 */
};

struct rbm_sweep_options {
    unsigned port;
    unsigned phy;
    struct rbm_sweep_field field;
    uint64_t dwell_ns;                /* 100 ms */
    uint32_t min_frames;              /* 16 */
};

struct rbm_sweep_step {
    uint32_t value;
    uint32_t good;
    uint32_t bad;
};

struct rbm_sweep_result {
    struct rbm_sweep_step steps[256];
    size_t count;
    bool found;
    uint32_t first;
    uint32_t last;
    uint32_t centre;
    uint16_t original;                /* the register as read before the sweep */
};

/* "REG:HIGH:LOW" or "MMD.REG:HIGH:LOW", numbers decimal or 0x hex, RBM_ERROR_ARGUMENT when
   malformed */
int rbm_sweep_field_parse(const char *text, struct rbm_sweep_field *field);
/* RBM_OK with result->found false when no step is error-free (the field is then written back) */
int rbm_rgmii_sweep(struct rbm *bridge, const struct rbm_sweep_options *options,
                    struct rbm_sweep_result *result);

#endif

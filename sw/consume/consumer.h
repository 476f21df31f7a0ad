/* Host consumer bookkeeping */
#ifndef RBM_CONSUME_CONSUMER_H
#define RBM_CONSUME_CONSUMER_H

#include <stddef.h>
#include <stdint.h>

#define CONSUMER_BUFFERS        32768u
#define CONSUMER_CONNECTIONS    4096u
#define CONSUMER_PAYLOAD_MAX    1484u
#define CONSUMER_BUFFER_BYTES   2048u
#define CONSUMER_COMPLETION_BASE 0x4000000u
#define CONSUMER_COMPLETION_STEP 0x80000u
#define CONSUMER_RETURN_BASE    0x4200000u
#define CONSUMER_RETURN_STEP    0x20000u

enum consumer_status {
    STATUS_OK = 0,
    STATUS_ABORTED = 1,
    STATUS_PORT_DOWN = 2,
    STATUS_FRAME_LOST = 3
};

struct consumer_entry {
    uint32_t handle;
    unsigned connection;
    unsigned length;
    unsigned first;
    unsigned last;
    unsigned status;
    unsigned phase;
    unsigned spare;
};

enum consumer_fault {
    FAULT_NONE = 0,
    FAULT_PHASE,
    FAULT_SPARE_BITS,
    FAULT_STATUS,
    FAULT_NULL_HANDLE,
    FAULT_RESERVED_BIT,
    FAULT_HANDLE_HELD,
    FAULT_HANDLE_REPEATED,
    FAULT_ABORT_FIELDS,
    FAULT_CONNECTION,
    FAULT_LENGTH,
    FAULT_MESSAGE_ORDER,
    FAULT_COUNT
};

/* ring indexes are log2 + 1 bits wide, the top bit marks the pass */
unsigned ring_index_mask(unsigned log2);
unsigned ring_used(unsigned producer, unsigned consumer, unsigned log2);
unsigned ring_slot(unsigned index, unsigned log2);
unsigned ring_advance(unsigned index, unsigned count, unsigned log2);
unsigned ring_phase(unsigned index, unsigned log2);
/* entries from index up to the end of the ring's memory, at most count */
unsigned ring_run(unsigned index, unsigned count, unsigned log2);

uint32_t completion_address(unsigned ring, unsigned index, unsigned log2);
uint32_t return_address(unsigned ring, unsigned index, unsigned log2);
uint32_t buffer_address(uint32_t handle);

void consumer_decode(uint32_t word0, uint32_t word1, struct consumer_entry *entry);
const char *consumer_fault_name(enum consumer_fault fault);

/* handle and message bookkeeping */
struct consumer_book {
    unsigned first_connection;
    unsigned last_connection;
    uint8_t held[CONSUMER_BUFFERS];
    uint32_t last_handle[CONSUMER_BUFFERS];
    uint8_t seen[CONSUMER_BUFFERS];
    uint8_t message[CONSUMER_CONNECTIONS];
    unsigned held_count;
};

enum message_state {
    MESSAGE_UNKNOWN = 0,
    MESSAGE_CLOSED,
    MESSAGE_OPEN
};

void consumer_book_init(struct consumer_book *book, unsigned first_connection,
                        unsigned last_connection);

/* forget every handle and message, as after a core reset */
void consumer_book_reset(struct consumer_book *book);

/* check one entry taken at ring index `index`; a well-formed returnable handle that is not
   held already is then held, even if a later field fails, and *taken says so */
enum consumer_fault consumer_check(struct consumer_book *book, const struct consumer_entry *entry,
                                   unsigned index, unsigned log2, int *taken);

/* give back a held handle; returns -1 if it was not held */
int consumer_release(struct consumer_book *book, uint32_t handle);

int consumer_returnable(const struct consumer_entry *entry);

/* payload check, returns the offset of the first bad byte or -1 when good */
struct payload_fields {
    unsigned connection;
    unsigned message;
    unsigned segment;
    unsigned sequence;
};

uint8_t payload_expected(const struct payload_fields *fields, unsigned offset);
long payload_check(const struct consumer_entry *entry, const uint32_t *words,
                   struct payload_fields *fields);

#endif

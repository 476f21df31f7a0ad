/* Host consumer bookkeeping */
#include "consumer.h"

#include <string.h>

unsigned ring_index_mask(unsigned log2)
{
    return (2u << log2) - 1;
}

unsigned ring_used(unsigned producer, unsigned consumer, unsigned log2)
{
    return (producer - consumer) & ring_index_mask(log2);
}

unsigned ring_slot(unsigned index, unsigned log2)
{
    return index & ((1u << log2) - 1);
}

unsigned ring_advance(unsigned index, unsigned count, unsigned log2)
{
    return (index + count) & ring_index_mask(log2);
}

unsigned ring_phase(unsigned index, unsigned log2)
{
    return ((index >> log2) & 1) ? 0 : 1;
}

unsigned ring_run(unsigned index, unsigned count, unsigned log2)
{
    unsigned room = (1u << log2) - ring_slot(index, log2);

    return count < room ? count : room;
}

uint32_t completion_address(unsigned ring, unsigned index, unsigned log2)
{
    return CONSUMER_COMPLETION_BASE + ring * CONSUMER_COMPLETION_STEP + 8 * ring_slot(index, log2);
}

uint32_t return_address(unsigned ring, unsigned index, unsigned log2)
{
    return CONSUMER_RETURN_BASE + ring * CONSUMER_RETURN_STEP + 4 * ring_slot(index, log2);
}

uint32_t buffer_address(uint32_t handle)
{
    return (handle & 0x7FFFu) * CONSUMER_BUFFER_BYTES;
}

void consumer_decode(uint32_t word0, uint32_t word1, struct consumer_entry *entry)
{
    entry->handle = word0;
    entry->connection = word1 & 0xFFFu;
    entry->length = (word1 >> 12) & 0x7FFu;
    entry->first = (word1 >> 23) & 1;
    entry->last = (word1 >> 24) & 1;
    entry->status = (word1 >> 25) & 7;
    entry->spare = (word1 >> 28) & 7;
    entry->phase = (word1 >> 31) & 1;
}

const char *consumer_fault_name(enum consumer_fault fault)
{
    static const char *const names[FAULT_COUNT] = {
        [FAULT_NONE] = "none",
        [FAULT_PHASE] = "phase",
        [FAULT_SPARE_BITS] = "spare_bits",
        [FAULT_STATUS] = "status",
        [FAULT_NULL_HANDLE] = "null_handle",
        [FAULT_RESERVED_BIT] = "reserved_bit",
        [FAULT_HANDLE_HELD] = "handle_held",
        [FAULT_HANDLE_REPEATED] = "handle_repeated",
        [FAULT_ABORT_FIELDS] = "abort_fields",
        [FAULT_CONNECTION] = "connection",
        [FAULT_LENGTH] = "length",
        [FAULT_MESSAGE_ORDER] = "message_order",
    };

    return fault < FAULT_COUNT ? names[fault] : "unknown";
}

void consumer_book_init(struct consumer_book *book, unsigned first_connection,
                        unsigned last_connection)
{
    memset(book, 0, sizeof *book);
    book->first_connection = first_connection;
    book->last_connection = last_connection;
}

void consumer_book_reset(struct consumer_book *book)
{
    memset(book->held, 0, sizeof book->held);
    memset(book->message, 0, sizeof book->message);
    book->held_count = 0;
}

int consumer_returnable(const struct consumer_entry *entry)
{
    return entry->status == STATUS_OK || entry->status == STATUS_FRAME_LOST;
}

static enum consumer_fault check_message(struct consumer_book *book,
                                         const struct consumer_entry *entry)
{
    uint8_t *state = &book->message[entry->connection];
    enum consumer_fault fault = FAULT_NONE;

    /* nothing is known of a connection before its first entry */
    if (consumer_returnable(entry)) {
        if (*state == MESSAGE_OPEN && entry->first)
            fault = FAULT_MESSAGE_ORDER;
        if (*state == MESSAGE_CLOSED && !entry->first)
            fault = FAULT_MESSAGE_ORDER;
        *state = entry->last ? MESSAGE_CLOSED : MESSAGE_OPEN;
    } else {
        if (*state == MESSAGE_CLOSED)
            fault = FAULT_MESSAGE_ORDER;
        *state = MESSAGE_CLOSED;
    }
    return fault;
}

enum consumer_fault consumer_check(struct consumer_book *book, const struct consumer_entry *entry,
                                   unsigned index, unsigned log2, int *taken)
{
    unsigned id = entry->handle & 0x7FFFu;
    enum consumer_fault fault;

    *taken = 0;

    /* the entry itself */
    if (entry->phase != ring_phase(index, log2))
        return FAULT_PHASE;
    if (entry->spare != 0)
        return FAULT_SPARE_BITS;

    /* the handle */
    if (consumer_returnable(entry)) {
        if (entry->handle == 0)
            return FAULT_NULL_HANDLE;
        if (entry->handle & 0x8000u)
            return FAULT_RESERVED_BIT;
        if (book->held[id])
            return FAULT_HANDLE_HELD;
        if (book->seen[id] && book->last_handle[id] == entry->handle)
            return FAULT_HANDLE_REPEATED;
        book->held[id] = 1;
        book->seen[id] = 1;
        book->last_handle[id] = entry->handle;
        book->held_count++;
        *taken = 1;
    } else if (entry->status == STATUS_ABORTED || entry->status == STATUS_PORT_DOWN) {
        if (entry->handle != 0 || entry->length != 0 || entry->first || !entry->last)
            return FAULT_ABORT_FIELDS;
    } else {
        return FAULT_STATUS;
    }

    /* the descriptor */
    if (entry->connection < book->first_connection || entry->connection > book->last_connection)
        return FAULT_CONNECTION;
    if (entry->length > CONSUMER_PAYLOAD_MAX)
        return FAULT_LENGTH;
    fault = check_message(book, entry);
    return fault;
}

int consumer_release(struct consumer_book *book, uint32_t handle)
{
    unsigned id = handle & 0x7FFFu;

    if (!book->held[id] || book->last_handle[id] != handle)
        return -1;
    book->held[id] = 0;
    book->held_count--;
    return 0;
}

uint8_t payload_expected(const struct payload_fields *fields, unsigned offset)
{
    static const unsigned shift[2] = {8, 0};
    unsigned field;

    if (offset >= 8)
        return (uint8_t)((fields->sequence + offset) & 0xFF);
    switch (offset / 2) {
    case 0:
        field = fields->connection;
        break;
    case 1:
        field = fields->message;
        break;
    case 2:
        field = fields->segment;
        break;
    default:
        field = fields->sequence;
        break;
    }
    return (uint8_t)(field >> shift[offset % 2]);
}

static unsigned header_field(const uint8_t *bytes, unsigned length, unsigned field)
{
    unsigned high = 2 * field < length ? bytes[2 * field] : 0;
    unsigned low = 2 * field + 1 < length ? bytes[2 * field + 1] : 0;

    return high << 8 | low;
}

long payload_check(const struct consumer_entry *entry, const uint32_t *words,
                   struct payload_fields *fields)
{
    uint8_t bytes[CONSUMER_PAYLOAD_MAX];
    unsigned length = entry->length;

    /* the first byte of a word is in bits 7:0 */
    for (unsigned offset = 0; offset < length; offset++)
        bytes[offset] = (uint8_t)(words[offset / 4] >> (8 * (offset % 4)));

    /* take the fields as far as the payload holds them, then compare every byte with what
       they imply */
    memset(fields, 0, sizeof *fields);
    fields->connection = entry->connection;
    fields->message = header_field(bytes, length, 1);
    fields->segment = header_field(bytes, length, 2);
    fields->sequence = header_field(bytes, length, 3);
    for (unsigned offset = 0; offset < length; offset++)
        if (bytes[offset] != payload_expected(fields, offset))
            return offset;

    /* a message starts at segment 0 */
    if (length >= 6 && (entry->first != 0) != (fields->segment == 0))
        return 4;
    return -1;
}

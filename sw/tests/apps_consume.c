/* Consumer tests */
#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "apps_check.h"
#include "consumer.h"
#include "frame.h"
#include "rbm.h"

static struct consumer_book book;

static uint32_t descriptor(unsigned connection, unsigned length, unsigned first, unsigned last,
                           unsigned status, unsigned phase)
{
    return connection | length << 12 | first << 23 | last << 24 | status << 25 |
           (uint32_t)phase << 31;
}

/* decode and check one entry, as taken from ring index `index` of a 256-entry ring */
static enum consumer_fault take(uint32_t handle, uint32_t word1, unsigned index, int *taken)
{
    struct consumer_entry entry;

    consumer_decode(handle, word1, &entry);
    return consumer_check(&book, &entry, index, 8, taken);
}

static void test_rings(void)
{
    printf("apps_consume: ring index arithmetic\n");
    CHECK(ring_index_mask(8) == 0x1FF);
    CHECK(ring_index_mask(16) == 0x1FFFF);
    CHECK(ring_used(5, 0x1FE, 8) == 7);
    CHECK(ring_used(0x100, 0, 8) == 256);
    CHECK(ring_used(7, 7, 8) == 0);
    CHECK(ring_slot(0x1FF, 8) == 0xFF);
    CHECK(ring_advance(0x1FF, 1, 8) == 0);
    CHECK(ring_advance(0xFF, 1, 8) == 0x100);
    CHECK(ring_phase(0, 8) == 1 && ring_phase(0xFF, 8) == 1);
    CHECK(ring_phase(0x100, 8) == 0 && ring_phase(0x1FF, 8) == 0);
    CHECK(ring_phase(0x10000, 16) == 0 && ring_phase(0xFFFF, 16) == 1);
    CHECK(ring_phase(0x8000, 15) == 0 && ring_phase(0x7FFF, 15) == 1);
    CHECK(ring_run(250, 10, 8) == 6);
    CHECK(ring_run(0x1FA, 10, 8) == 6);
    CHECK(ring_run(3, 10, 8) == 10);

    printf("apps_consume: ring and buffer addresses\n");
    CHECK(completion_address(2, 3, 8) == 0x4100000 + 24);
    CHECK(completion_address(3, 0x1FF, 8) == 0x4180000 + 8 * 0xFF);
    CHECK(return_address(2, 300, 8) == 0x4240000 + 4 * 44);
    CHECK(buffer_address(0x12347FFF) == 0x7FFF * 2048u);
}

static void test_decode(void)
{
    struct consumer_entry entry;

    printf("apps_consume: completion entry fields\n");
    consumer_decode(0xABCD0123, 0xFFFFFFFF, &entry);
    CHECK(entry.handle == 0xABCD0123);
    CHECK(entry.connection == 0xFFF && entry.length == 0x7FF && entry.first && entry.last);
    CHECK(entry.status == 7 && entry.spare == 7 && entry.phase == 1);
    consumer_decode(0, descriptor(4095, 1484, 0, 1, 3, 0), &entry);
    CHECK(entry.connection == 4095 && entry.length == 1484 && !entry.first && entry.last);
    CHECK(entry.status == 3 && entry.spare == 0 && entry.phase == 0);
}

static void test_checks(void)
{
    int taken;

    printf("apps_consume: entry checks\n");
    consumer_book_init(&book, 0, 99);

    /* a good entry is held, a second copy is refused */
    CHECK(take(0x00010005, descriptor(3, 100, 1, 0, 0, 1), 0, &taken) == FAULT_NONE && taken);
    CHECK(book.held_count == 1);
    CHECK(take(0x00010005, descriptor(3, 100, 0, 0, 0, 1), 1, &taken) == FAULT_HANDLE_HELD &&
          !taken);

    /* the same buffer with another generation is held only after its return */
    CHECK(take(0x00020005, descriptor(3, 100, 0, 1, 0, 1), 2, &taken) == FAULT_HANDLE_HELD);
    CHECK(consumer_release(&book, 0x00010005) == 0 && book.held_count == 0);
    CHECK(consumer_release(&book, 0x00010005) != 0);
    CHECK(take(0x00010005, descriptor(3, 100, 0, 1, 0, 1), 3, &taken) == FAULT_HANDLE_REPEATED);
    CHECK(take(0x00020005, descriptor(3, 100, 0, 1, 0, 1), 4, &taken) == FAULT_NONE && taken);

    /* phase follows the pass */
    CHECK(take(0x00010006, descriptor(4, 10, 1, 1, 0, 0), 5, &taken) == FAULT_PHASE && !taken);
    CHECK(take(0x00010006, descriptor(4, 10, 1, 1, 0, 1), 0x105, &taken) == FAULT_PHASE);
    CHECK(take(0x00010006, descriptor(4, 10, 1, 1, 0, 0), 0x105, &taken) == FAULT_NONE);

    /* handle format */
    CHECK(take(0, descriptor(4, 10, 1, 1, 0, 1), 6, &taken) == FAULT_NULL_HANDLE && !taken);
    CHECK(take(0x00018007, descriptor(4, 10, 1, 1, 0, 1), 7, &taken) == FAULT_RESERVED_BIT);
    CHECK(take(0x00010008, descriptor(4, 10, 1, 1, 0, 1) | 0x10000000, 8, &taken) ==
          FAULT_SPARE_BITS);
    CHECK(take(0x00010008, descriptor(4, 10, 1, 1, 4, 1), 8, &taken) == FAULT_STATUS);

    /* descriptor fields, the handle is still held so that it goes back */
    CHECK(take(0x00010009, descriptor(100, 10, 1, 1, 0, 1), 9, &taken) == FAULT_CONNECTION &&
          taken);
    CHECK(take(0x0001000A, descriptor(5, 1485, 1, 1, 0, 1), 10, &taken) == FAULT_LENGTH && taken);

    /* aborted and port-down entries carry no buffer */
    CHECK(take(0, descriptor(6, 0, 1, 1, 0, 1), 11, &taken) == FAULT_NULL_HANDLE);
    CHECK(take(0x0001000B, descriptor(6, 0, 0, 1, 1, 1), 12, &taken) == FAULT_ABORT_FIELDS);
    CHECK(take(0, descriptor(6, 4, 0, 1, 2, 1), 13, &taken) == FAULT_ABORT_FIELDS);
    CHECK(take(0, descriptor(6, 0, 0, 0, 1, 1), 14, &taken) == FAULT_ABORT_FIELDS);

    /* frame lost carries a real handle to return */
    CHECK(take(0x0001000C, descriptor(7, 64, 1, 0, 3, 1), 15, &taken) == FAULT_NONE && taken);
}

static void test_messages(void)
{
    int taken;
    unsigned index = 0;

    printf("apps_consume: message order per connection\n");
    consumer_book_init(&book, 0, 4095);

    /* the first entry of a connection is taken as it comes */
    CHECK(take(0x00010001, descriptor(20, 9, 0, 0, 0, 1), index++, &taken) == FAULT_NONE);
    CHECK(take(0x00010002, descriptor(20, 9, 0, 1, 0, 1), index++, &taken) == FAULT_NONE);
    CHECK(take(0x00010003, descriptor(20, 9, 1, 0, 0, 1), index++, &taken) == FAULT_NONE);
    CHECK(take(0x00010004, descriptor(20, 9, 0, 1, 0, 1), index++, &taken) == FAULT_NONE);

    /* a later segment needs an open message, a first segment a closed one */
    CHECK(take(0x00010005, descriptor(20, 9, 0, 0, 0, 1), index++, &taken) ==
          FAULT_MESSAGE_ORDER);
    CHECK(take(0x00010006, descriptor(20, 9, 1, 0, 0, 1), index++, &taken) ==
          FAULT_MESSAGE_ORDER);

    /* an abort closes an open message only */
    CHECK(take(0, descriptor(20, 0, 0, 1, 1, 1), index++, &taken) == FAULT_NONE);
    CHECK(take(0, descriptor(20, 0, 0, 1, 2, 1), index++, &taken) == FAULT_MESSAGE_ORDER);
    CHECK(take(0x00010007, descriptor(20, 9, 1, 1, 0, 1), index++, &taken) == FAULT_NONE);

    /* a reset forgets the messages and the held handles, not the handles seen */
    consumer_book_reset(&book);
    CHECK(book.held_count == 0);
    CHECK(take(0x00020005, descriptor(20, 9, 0, 0, 0, 1), index++, &taken) == FAULT_NONE);
    CHECK(take(0x00010007, descriptor(20, 9, 0, 1, 0, 1), index++, &taken) ==
          FAULT_HANDLE_REPEATED);
}

static void test_payload(void)
{
    struct frame_segment segment = {.type = FRAME_DATA, .connection = 77, .message = 0x1234,
                                     .index = 0, .sequence = 0xFFF0, .length = 1484, .first = 1};
    struct consumer_entry entry = {.handle = 0x00010001, .connection = 77, .length = 1484,
                                   .first = 1, .status = STATUS_OK, .phase = 1};
    struct payload_fields fields;
    uint8_t bytes[1484];
    uint32_t words[371];

    printf("apps_consume: payload check against the sender's payload\n");
    frame_fill_payload(&segment, bytes);
    memset(words, 0, sizeof words);
    for (unsigned i = 0; i < 1484; i++)
        words[i / 4] |= (uint32_t)bytes[i] << (8 * (i % 4));
    CHECK(payload_check(&entry, words, &fields) == -1);
    CHECK(fields.connection == 77 && fields.message == 0x1234 && fields.segment == 0 &&
          fields.sequence == 0xFFF0);

    /* one bad byte, the wrong connection, the wrong first flag */
    words[300] ^= 0x00010000;
    CHECK(payload_check(&entry, words, &fields) == 1202);
    words[300] ^= 0x00010000;
    entry.connection = 78;
    CHECK(payload_check(&entry, words, &fields) == 1);
    entry.connection = 77;
    entry.first = 0;
    CHECK(payload_check(&entry, words, &fields) == 4);

    /* a payload of zeros, as a lost frame leaves it, fails */
    entry.first = 1;
    memset(words, 0, sizeof words);
    CHECK(payload_check(&entry, words, &fields) == 1);

    /* short payloads hold the first bytes of the header */
    segment.length = 3;
    entry.length = 3;
    frame_fill_payload(&segment, bytes);
    words[0] = bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 | 0xEE000000u;
    CHECK(payload_check(&entry, words, &fields) == -1);
    words[0] ^= 0x00000100;
    CHECK(payload_check(&entry, words, &fields) == 1);
    entry.length = 0;
    CHECK(payload_check(&entry, words, &fields) == -1);
}

/* rbm-consume against a stand-in for the simulator's bridge socket */

#define DEVICE_REGISTERS 0x800
#define DEVICE_BUFFERS 16
#define DEVICE_RING_LOG2 8
#define DEVICE_RING_ENTRIES (1u << DEVICE_RING_LOG2)
#define DEVICE_OUT 70000
#define DEVICE_RETURNS 64
#define DEVICE_READY_PS 50000000ull
#define DEVICE_QUIET_PS 1000000000ull
#define DEVICE_TIMEOUT_PS 10000000000ull
#define DEVICE_USB_RESET 0x40u

/* A bridge with a register file, the memory of rings 2 and 3, return ring 2 and a few
   buffers, which answers every command at once. */
struct device {
    struct stand_in *bridge;
    uint32_t registers[DEVICE_REGISTERS];
    uint32_t buffers[DEVICE_BUFFERS * 512];
    uint32_t completions[2][2 * DEVICE_RING_ENTRIES];
    uint32_t returns[DEVICE_RING_ENTRIES];
    uint64_t ready_ps;
    unsigned enables[2];
    unsigned payload_reads[DEVICE_BUFFERS];
    unsigned reset_first;          /* a payload read of these buffers resets the core, once */
    unsigned reset_last;
    bool reset_armed;
    unsigned resets;
    uint32_t returned[DEVICE_RETURNS];
    uint64_t returned_ps[DEVICE_RETURNS];
    unsigned returned_count;
    unsigned bad_commands;

    /* a usb reset through RESET_CONTROL, and the recovery after it */
    unsigned usb_resets;
    uint64_t usb_reset_ps;
    uint64_t status_read_ps;
    bool producer_read;
    uint64_t rewrite_ps;
    uint32_t rewrite_producer;
    unsigned consumers_rewritten;
    uint32_t consumer_rewritten[2];

    /* words dropped until none has come for DEVICE_QUIET_PS, as after a usb reset */
    bool discarding;
    uint64_t last_word_ps;
    unsigned discarded;

    /* parser */
    uint32_t command;
    unsigned command_words;
    uint32_t address;
    uint32_t left;
    uint32_t out[DEVICE_OUT];
    size_t out_count;
};

static uint32_t *device_register(struct device *device, uint32_t address)
{
    return &device->registers[(address & 0x7FFF) >> 2 & (DEVICE_REGISTERS - 1)];
}

static uint32_t *device_memory(struct device *device, uint32_t address)
{
    const uint32_t ring_bytes = 8 * DEVICE_RING_ENTRIES;

    if (address < sizeof device->buffers)
        return &device->buffers[address / 4];
    for (unsigned r = 0; r < 2; r++)
        if (address >= RBM_CQ_BASE(2 + r) && address < RBM_CQ_BASE(2 + r) + ring_bytes)
            return &device->completions[r][(address - RBM_CQ_BASE(2 + r)) / 4];
    if (address >= RBM_RR_BASE(2) && address < RBM_RR_BASE(2) + 4 * DEVICE_RING_ENTRIES)
        return &device->returns[(address - RBM_RR_BASE(2)) / 4];
    return NULL;
}

static void device_core_reset(struct device *device)
{
    (*device_register(device, RBM_REG_BRIDGE_CORE_RESETS))++;
    device->ready_ps = device->bridge->now_ps + DEVICE_READY_PS;
    device->resets++;
    for (unsigned k = 0; k < 4; k++) {
        *device_register(device, RBM_CQ_CONTROL(k)) = 0;
        *device_register(device, RBM_CQ_STATUS(k)) = 0;
        *device_register(device, RBM_CQ_PRODUCER(k)) = 0;
        *device_register(device, RBM_CQ_CONSUMER(k)) = 0;
    }
    for (unsigned r = 0; r < 3; r++) {
        *device_register(device, RBM_RR_CONTROL(r)) = 0;
        *device_register(device, RBM_RR_PRODUCER(r)) = 0;
        *device_register(device, RBM_RR_CONSUMER(r)) = 0;
    }
}

static uint32_t device_read(struct device *device, uint32_t address)
{
    if (device->usb_resets > 0 && address == RBM_RR_PRODUCER(2))
        device->producer_read = true;
    if (device->usb_resets > 0 && address == RBM_REG_STATUS && device->status_read_ps == 0)
        device->status_read_ps = device->bridge->now_ps;
    if (address == RBM_REG_STATUS)
        return device->bridge->now_ps >= device->ready_ps ? 1 : 0;
    return *device_register(device, address);
}

/* The parser restarts and drops every word until the FIFO has been quiet, so the rest of
   the message that carried the reset is lost as well. */
static void device_usb_reset(struct device *device)
{
    device->usb_resets++;
    device->usb_reset_ps = device->bridge->now_ps;
    device->discarding = true;
    device->last_word_ps = device->bridge->now_ps;
    device->command_words = 0;
    device->left = 0;
}

static void device_write(struct device *device, uint32_t address, uint32_t value)
{
    const uint32_t mask = ring_index_mask(DEVICE_RING_LOG2);

    /* the reset bits are pulses and read back as 0 */
    if (address == RBM_REG_RESET_CONTROL) {
        *device_register(device, address) = value & ~(DEVICE_USB_RESET | 1u);
        if (value & DEVICE_USB_RESET)
            device_usb_reset(device);
        return;
    }

    /* note the first consumer indexes written after the doorbell of the recovery */
    for (unsigned r = 0; r < 2; r++)
        if (address == RBM_CQ_CONSUMER(2 + r) && device->rewrite_ps != 0 &&
            !(device->consumers_rewritten & 1u << r)) {
            device->consumers_rewritten |= 1u << r;
            device->consumer_rewritten[r] = value;
        }

    /* an enabled completion ring is cleared, starts at 0 and is ready */
    for (unsigned r = 0; r < 2; r++)
        if (address == RBM_CQ_CONTROL(2 + r)) {
            *device_register(device, address) = value;
            if (value & 1) {
                for (unsigned i = 0; i < DEVICE_RING_ENTRIES; i++)
                    device->completions[r][2 * i + 1] = 0;
                *device_register(device, RBM_CQ_PRODUCER(2 + r)) = 0;
                *device_register(device, RBM_CQ_CONSUMER(2 + r)) = 0;
                device->enables[r]++;
            }
            *device_register(device, RBM_CQ_STATUS(2 + r)) = value & 1;
            return;
        }

    /* the reclaim unit takes every return at the doorbell */
    if (address == RBM_RR_PRODUCER(2)) {
        uint32_t consumer = *device_register(device, RBM_RR_CONSUMER(2));

        if (device->producer_read && device->rewrite_ps == 0) {
            device->rewrite_ps = device->bridge->now_ps;
            device->rewrite_producer = value;
        }
        for (; consumer != (value & mask); consumer = (consumer + 1) & mask)
            if (device->returned_count < DEVICE_RETURNS) {
                device->returned_ps[device->returned_count] = device->bridge->now_ps;
                device->returned[device->returned_count++] =
                    device->returns[consumer & (DEVICE_RING_ENTRIES - 1)];
            }
        *device_register(device, RBM_RR_PRODUCER(2)) = value;
        *device_register(device, RBM_RR_CONSUMER(2)) = value & mask;
        return;
    }
    *device_register(device, address) = value;
}

static void device_memory_read(struct device *device, uint32_t address, uint32_t count)
{
    unsigned buffer = address / 2048;
    bool payload = address < sizeof device->buffers;

    for (uint32_t i = 0; i < count && device->out_count < DEVICE_OUT; i++) {
        uint32_t *word = device_memory(device, address + 4 * i);

        device->out[device->out_count++] = word ? *word : 0;
    }
    if (!payload)
        return;
    device->payload_reads[buffer]++;
    if (device->reset_armed && buffer >= device->reset_first && buffer <= device->reset_last) {
        device->reset_armed = false;
        device_core_reset(device);
    }
}

static void device_take(struct device *device, uint32_t word)
{
    if (device->left > 0) {
        uint32_t *target = device_memory(device, device->address);

        if (target != NULL)
            *target = word;
        device->address += 4;
        device->left--;
        return;
    }
    if (device->command_words == 0) {
        uint32_t opcode = word >> 24;

        if (opcode == RBM_OP_REGISTER_READ) {
            device->out[device->out_count++] = device_read(device, word & 0xFFFF);
            return;
        }
        if (opcode == RBM_OP_TRACE_READ) {
            for (uint32_t i = 0; i < 2 * (word & 0xFFFF) && device->out_count < DEVICE_OUT; i++)
                device->out[device->out_count++] = 0;
            return;
        }
        if (opcode < RBM_OP_REGISTER_WRITE || opcode > RBM_OP_MEMORY_WRITE) {
            device->bad_commands++;
            (*device_register(device, RBM_REG_BRIDGE_DROPPED))++;
            return;
        }
        device->command = word;
        device->command_words = 1;
        return;
    }

    /* the second word of a command */
    device->command_words = 0;
    switch (device->command >> 24) {
    case RBM_OP_REGISTER_WRITE:
        device_write(device, device->command & 0xFFFF, word);
        break;
    case RBM_OP_MEMORY_READ:
        device_memory_read(device, word, device->command & 0xFFFF);
        break;
    case RBM_OP_MEMORY_WRITE:
        device->address = word;
        device->left = device->command & 0xFFFF;
        break;
    }
}

static void device_handle(void *context, uint32_t kind, const uint8_t *payload, uint32_t length)
{
    struct device *device = context;

    if (kind != RBM_SOCKET_WORDS || length % 4 != 0) {
        device->bad_commands++;
        return;
    }
    if (device->discarding && device->bridge->now_ps - device->last_word_ps < DEVICE_QUIET_PS) {
        device->last_word_ps = device->bridge->now_ps;
        device->discarded += length / 4;
        return;
    }
    device->discarding = false;
    device->out_count = 0;
    for (uint32_t i = 0; i < length; i += 4) {
        if (device->discarding) {
            device->discarded += (length - i) / 4;
            break;
        }
        device_take(device, load32(payload + i));
    }
    if (device->out_count > 0)
        stand_in_send_words(device->bridge, device->out, device->out_count);
}

/* one single-segment message of `connection` in buffer `buffer`, as entry `index` of ring r */
static void device_complete(struct device *device, unsigned r, unsigned index, unsigned buffer,
                            unsigned connection, unsigned length)
{
    struct frame_segment segment = {.type = FRAME_DATA, .connection = connection,
                                    .message = (uint16_t)buffer, .sequence = (uint16_t)buffer,
                                    .length = length, .first = 1, .last = 1};
    uint32_t handle = 1u << 16 | buffer;
    uint8_t bytes[FRAME_PAYLOAD_MAXIMUM];
    uint32_t *words = &device->buffers[buffer * 512];
    unsigned slot = index & (DEVICE_RING_ENTRIES - 1);
    unsigned phase = ring_phase(index, DEVICE_RING_LOG2);

    frame_fill_payload(&segment, bytes);
    memset(words, 0, 2048);
    for (unsigned i = 0; i < length; i++)
        words[i / 4] |= (uint32_t)bytes[i] << (8 * (i % 4));
    device->completions[r][2 * slot] = handle;
    device->completions[r][2 * slot + 1] = descriptor(connection, length, 1, 1, 0, phase);
}

static void device_produce(struct device *device, unsigned r, unsigned producer)
{
    *device_register(device, RBM_CQ_PRODUCER(2 + r)) = producer;
}

static bool payloads_read(const struct device *device, unsigned first, unsigned last)
{
    for (unsigned buffer = first; buffer <= last; buffer++)
        if (device->payload_reads[buffer] == 0)
            return false;
    return true;
}

/* run until a condition on the device holds, at most `microseconds` */
#define RUN_UNTIL(device, condition, microseconds)                                          \
    do {                                                                                   \
        uint64_t until_ps = (device)->bridge->now_ps + (microseconds) * 1000000ull;        \
        while (!(condition) && (device)->bridge->now_ps < until_ps)                        \
            if (!stand_in_step((device)->bridge, device_handle, (device)))                  \
                break;                                                                     \
    } while (0)

struct entry_line {
    unsigned ring;
    unsigned index;
    uint32_t handle;
    char check[32];
    unsigned section;              /* core reset lines above it */
};

#define LOG_LINES 64

struct consume_log {
    struct entry_line entries[LOG_LINES];
    unsigned count;
    unsigned reset_lines;
    uint64_t reset_ns[4];
    unsigned bad_lines;
};

static void read_consume_log(const char *path, struct consume_log *log)
{
    char line[256];
    FILE *file = fopen(path, "r");

    memset(log, 0, sizeof *log);
    if (file == NULL) {
        log->bad_lines++;
        return;
    }
    while (fgets(line, sizeof line, file) != NULL) {
        struct entry_line entry;
        uint64_t time_ns;

        if (marker_time(line, "# core reset at ", &time_ns)) {
            if (log->reset_lines < 4)
                log->reset_ns[log->reset_lines] = time_ns;
            log->reset_lines++;
            continue;
        }
        if (line[0] == '#')
            continue;
        memset(&entry, 0, sizeof entry);
        if (sscanf(line, "%u %u %" SCNx32 " %*u %*u %*u %*u %*u %31s", &entry.ring, &entry.index,
                   &entry.handle, entry.check) != 4 || log->count >= LOG_LINES) {
            log->bad_lines++;
            continue;
        }
        entry.section = log->reset_lines;
        log->entries[log->count++] = entry;
    }
    fclose(file);
}

/* Buffers first to last each have one line, in the section below `section` core reset
   lines, on `ring` from ring index `index`, with `check`. */
static bool section_holds(const struct consume_log *log, unsigned section, unsigned ring,
                          unsigned index, unsigned first, unsigned last, const char *check)
{
    unsigned found = 0;

    for (unsigned i = 0; i < log->count; i++) {
        const struct entry_line *entry = &log->entries[i];
        unsigned buffer = entry->handle & 0x7FFF;

        if (buffer < first || buffer > last)
            continue;
        if (entry->section != section || entry->ring != ring || strcmp(entry->check, check) != 0 ||
            entry->index != index + buffer - first)
            return false;
        found++;
    }
    return found == last - first + 1;
}

static unsigned lines_with(const struct consume_log *log, const char *check)
{
    unsigned count = 0;

    for (unsigned i = 0; i < log->count; i++)
        count += strcmp(log->entries[i].check, check) == 0;
    return count;
}

/* a ready device behind a stand-in bridge socket, and the program and transport to reach it */
static bool device_open(struct device *device, struct stand_in *bridge, char *binary,
                        size_t binary_size, char *transport, size_t transport_size)
{
    memset(device, 0, sizeof *device);
    device->bridge = bridge;
    *device_register(device, RBM_REG_ID) = RBM_ID_VALUE;
    *device_register(device, RBM_REG_RESET_STATUS) = 1u << 8;
    program_path(binary, binary_size, test_path, "rbm-consume");
    if (!CHECK(access(binary, X_OK) == 0))
        return false;
    if (!CHECK(stand_in_open(bridge, "bridge"))) {
        stand_in_close(bridge, false, NULL);
        return false;
    }
    snprintf(transport, transport_size, "sim:%s", bridge->socket_path);
    return true;
}

/* rings enabled, then buffers 1 and 2 completed on ring 2 and returned */
static void take_two(struct device *device)
{
    RUN_UNTIL(device, device->enables[0] == 1 && device->enables[1] == 1, 20000);
    CHECK(device->enables[0] == 1 && device->enables[1] == 1);
    for (unsigned i = 0; i < 2; i++)
        device_complete(device, 0, i, 1 + i, 1 + i, 100 + i);
    device_produce(device, 0, 2);
    RUN_UNTIL(device, device->returned_count == 2, 2000);
    CHECK(device->returned_count == 2);
}

static void test_core_reset(void)
{
    static const char *const files[] = {"consume.log", NULL};
    static struct stand_in bridge;
    static struct device device;
    struct consume_log log;
    char binary[512];
    char transport[160];
    char log_path[128];
    int failures_before = failures;

    printf("apps_consume: rbm-consume across two core resets\n");
    if (!device_open(&device, &bridge, binary, sizeof binary, transport, sizeof transport))
        return;
    stand_in_file(&bridge, log_path, sizeof log_path, "consume.log");

    /* Every handle is held for 1 ms, so those taken before a reset are still held at it, and
       every payload is checked. */
    char *arguments[] = {binary, "--bridge", transport, "--connections", "0-15",
                         "--completion-log2", "8", "--return-log2", "8",
                         "--return-delay-us", "1000", "--check-payload", "1",
                         "--progress", "1000", "--log", log_path, NULL};
    CHECK(stand_in_spawn(&bridge, arguments));
    if (!CHECK(stand_in_accept(&bridge))) {
        stand_in_close(&bridge, true, files);
        return;
    }
    RUN_UNTIL(&device, device.enables[0] == 1 && device.enables[1] == 1, 20000);
    CHECK(device.enables[0] == 1 && device.enables[1] == 1);

    /* buffers 1 to 3 checked and held */
    for (unsigned i = 0; i < 3; i++)
        device_complete(&device, 0, i, 1 + i, 1 + i, 100 + i);
    device_produce(&device, 0, 3);
    RUN_UNTIL(&device, payloads_read(&device, 1, 3), 2000);
    CHECK(payloads_read(&device, 1, 3));
    stand_in_run_us(&bridge, 20, device_handle, &device);

    /* buffers 4 to 6 taken, and the core reset with the first of their payload reads */
    device.reset_first = 4;
    device.reset_last = 6;
    device.reset_armed = true;
    for (unsigned i = 3; i < 6; i++)
        device_complete(&device, 0, i, 1 + i, 1 + i, 200 + i);
    device_produce(&device, 0, 6);
    RUN_UNTIL(&device, device.resets == 1, 2000);
    CHECK(device.resets == 1);

    /* buffers 7 to 10 after it, checked and held, then a second reset */
    RUN_UNTIL(&device, device.enables[0] == 2 && device.enables[1] == 2, 20000);
    CHECK(device.enables[0] == 2 && device.enables[1] == 2);
    for (unsigned i = 0; i < 4; i++)
        device_complete(&device, 0, i, 7 + i, 7 + i, 300 + i);
    device_produce(&device, 0, 4);
    RUN_UNTIL(&device, payloads_read(&device, 7, 10), 2000);
    CHECK(payloads_read(&device, 7, 10));
    stand_in_run_us(&bridge, 100, device_handle, &device);
    device_core_reset(&device);

    /* buffers 11 and 12 on ring 3, returned at the stop */
    RUN_UNTIL(&device, device.enables[0] == 3 && device.enables[1] == 3, 20000);
    CHECK(device.enables[0] == 3 && device.enables[1] == 3);
    for (unsigned i = 0; i < 2; i++)
        device_complete(&device, 1, i, 11 + i, 11 + i, 400 + i);
    device_produce(&device, 1, 2);
    RUN_UNTIL(&device, payloads_read(&device, 11, 12), 2000);
    CHECK(payloads_read(&device, 11, 12));
    stand_in_run_us(&bridge, 100, device_handle, &device);
    CHECK(stand_in_signal(&bridge, SIGINT));
    CHECK(stand_in_until_exit(&bridge, 30000, device_handle, &device));
    CHECK(bridge.exit_status == 0);
    CHECK(device.bad_commands == 0);

    /* only the handles of after the last reset come back */
    CHECK(device.returned_count == 2 && device.returned[0] == (1u << 16 | 11) &&
          device.returned[1] == (1u << 16 | 12));

    /* report */
    CHECK(report_is(&bridge, "core_resets", 2));
    CHECK(report_is(&bridge, "handles_dropped_by_reset", 10));
    CHECK(report_is(&bridge, "completions", 12));
    CHECK(report_is(&bridge, "payloads_checked", 9));
    CHECK(report_is(&bridge, "returns_written", 2));
    CHECK(report_text(&bridge, "result", "pass"));

    /* one core reset line per reset, each below the lines of the handles it dropped */
    read_consume_log(log_path, &log);
    CHECK(log.bad_lines == 0);
    CHECK(log.reset_lines == 2);
    CHECK(log.reset_ns[0] < log.reset_ns[1]);
    CHECK(section_holds(&log, 0, 2, 0, 1, 3, "ok"));
    CHECK(section_holds(&log, 0, 2, 3, 4, 6, "dropped_unchecked"));
    CHECK(lines_with(&log, "dropped_unchecked") == 3);
    CHECK(section_holds(&log, 1, 2, 0, 7, 10, "ok"));
    CHECK(section_holds(&log, 2, 3, 0, 11, 12, "ok"));
    CHECK(log.count == 12);

    stand_in_close(&bridge, failures != failures_before, files);
}

/* a line of the program's stderr that holds `text` */
static bool error_holds(const struct stand_in *stand_in, const char *text)
{
    char path[128];
    char line[512];
    bool found = false;
    FILE *file;

    stand_in_file(stand_in, path, sizeof path, "program.err");
    file = fopen(path, "r");
    if (file == NULL)
        return false;
    while (!found && fgets(line, sizeof line, file) != NULL)
        found = strstr(line, text) != NULL;
    fclose(file);
    return found;
}

static void test_idle_after_resync(void)
{
    static struct stand_in bridge;
    static struct device device;
    char binary[512];
    char transport[160];
    int failures_before = failures;

    printf("apps_consume: rbm-consume goes on after its own batch times out\n");
    if (!device_open(&device, &bridge, binary, sizeof binary, transport, sizeof transport))
        return;

    char *arguments[] = {binary, "--bridge", transport, "--connections", "0-15",
                         "--completion-log2", "8", "--return-log2", "8",
                         "--return-delay-us", "20", "--idle-exit", "3", "--progress", "1000",
                         NULL};
    CHECK(stand_in_spawn(&bridge, arguments));
    if (!CHECK(stand_in_accept(&bridge))) {
        stand_in_close(&bridge, true, NULL);
        return;
    }
    /* buffers 1 and 2 taken and returned, so that nothing is held */
    take_two(&device);
    stand_in_run_us(&bridge, 50, device_handle, &device);

    /* The next poll batch is dropped, so it times out after 10 ms and the resync
       follows after 2 ms of quiet. No entry waits at its end. */
    device.discarding = true;
    device.last_word_ps = bridge.now_ps;
    RUN_UNTIL(&device, !device.discarding, 20000);
    CHECK(!device.discarding && device.discarded > 0);

    /* buffer 3 on ring 3, 1 ms after the resync and well inside the idle time */
    stand_in_run_us(&bridge, 1000, device_handle, &device);
    CHECK(!stand_in_reap(&bridge));
    device_complete(&device, 1, 0, 3, 3, 300);
    device_produce(&device, 1, 1);
    CHECK(stand_in_until_exit(&bridge, 30000, device_handle, &device));
    CHECK(bridge.exit_status == 0);
    CHECK(device.bad_commands == 0);
    CHECK(device.returned_count == 3 && device.returned[2] == (1u << 16 | 3));

    /* report, and the line that names the idle time */
    CHECK(report_is(&bridge, "batch_timeouts", 1));
    CHECK(report_is(&bridge, "resyncs", 1));
    CHECK(report_is(&bridge, "completions", 3));
    CHECK(report_is(&bridge, "returns_written", 3));
    CHECK(report_text(&bridge, "result", "pass"));
    CHECK(error_holds(&bridge, "last resync recovered at"));
    CHECK(error_holds(&bridge, "ring 3 read to 1 of 1"));

    stand_in_close(&bridge, failures != failures_before, NULL);
}

/* a program started beside rbm-consume, reaped without waiting */
struct client {
    pid_t pid;
    bool ended;
    int exit_status;
};

static bool client_ended(struct client *client)
{
    int status;

    if (client->ended || client->pid <= 0)
        return true;
    if (waitpid(client->pid, &status, WNOHANG) != client->pid)
        return false;
    client->ended = true;
    client->exit_status = WIFEXITED(status) ? WEXITSTATUS(status) : 128 + WTERMSIG(status);
    return true;
}

static void test_usb_reset_control(void)
{
    static const char *const files[] = {"control", "rbmctl.out", "rbmctl.err", NULL};
    static struct stand_in bridge;
    static struct device device;
    struct client client = {.pid = -1};
    char binary[512];
    char rbmctl[512];
    char transport[160];
    char control[128];
    char text[256];
    uint64_t deadline_ps;
    uint64_t until_ps;
    int failures_before = failures;

    printf("apps_consume: rbm-consume resynchronizes at once after a usb reset from rbmctl --via\n");
    if (!device_open(&device, &bridge, binary, sizeof binary, transport, sizeof transport))
        return;
    program_path(rbmctl, sizeof rbmctl, test_path, "rbmctl");
    stand_in_file(&bridge, control, sizeof control, "control");

    char *arguments[] = {binary, "--bridge", transport, "--connections", "0-15",
                         "--completion-log2", "8", "--return-log2", "8",
                         "--return-delay-us", "20", "--progress", "1000", "--control", control,
                         NULL};
    CHECK(stand_in_spawn(&bridge, arguments));
    if (!CHECK(stand_in_accept(&bridge)))
        goto close;
    /* buffers 1 and 2 taken and returned before the reset */
    take_two(&device);

    /* send the usb reset from rbmctl through the control socket */
    char *reset[] = {rbmctl, "--via", control, "reset", "usb", NULL};
    client.pid = stand_in_start(&bridge, "rbmctl", reset);
    CHECK(client.pid > 0);
    RUN_UNTIL(&device, device.usb_resets > 0 || client_ended(&client), 1000000);
    if (!CHECK(device.usb_resets == 1))
        goto close;
    deadline_ps = device.usb_reset_ps + DEVICE_TIMEOUT_PS;

    /* buffer 3 on ring 3, 300 us after the reset */
    stand_in_run_us(&bridge, 300, device_handle, &device);
    device_complete(&device, 1, 0, 3, 3, 300);
    device_produce(&device, 1, 1);

    /* run until buffer 3 is back and rbmctl has ended */
    until_ps = device.usb_reset_ps + 3 * DEVICE_TIMEOUT_PS;
    while (bridge.now_ps < until_ps) {
        bool ended = client_ended(&client);

        if (ended && device.returned_count >= 3)
            break;
        if (!stand_in_step(&bridge, device_handle, &device))
            break;
    }
    printf("apps_consume: usb reset at %.1f ms, then the doorbell again after %.1f ms and "
           "buffer 3 back after %.1f ms\n", (double)device.usb_reset_ps / 1e9,
           device.rewrite_ps ? (double)(device.rewrite_ps - device.usb_reset_ps) / 1e9 : -1.0,
           device.returned_count >= 3
               ? (double)(device.returned_ps[2] - device.usb_reset_ps) / 1e9 : -1.0);

    /* The resync waits out the quiet time, so no word may come in it. A poll batch sent
       into it would be dropped and run into the batch time-out. */
    CHECK(device.discarded == 0);

    /* buffer 3 read and returned before the batch time-out would have ended */
    CHECK(device.returned_count == 3 && device.returned[2] == (1u << 16 | 3));
    CHECK(device.returned_count == 3 && device.returned_ps[2] < deadline_ps);

    /* RR2_PRODUCER read back, then the doorbell and both consumer indexes written again */
    CHECK(device.rewrite_ps != 0 && device.rewrite_ps < deadline_ps);
    CHECK(device.rewrite_producer == 2);
    CHECK(device.consumers_rewritten == 3 && device.consumer_rewritten[0] == 2 &&
          device.consumer_rewritten[1] == 0);

    /* rbmctl's status poll answered in time, and its command done */
    CHECK(device.status_read_ps != 0 && device.status_read_ps < deadline_ps);
    CHECK(client.ended && client.exit_status == 0);
    CHECK(file_report_line(&bridge, "rbmctl.out", "usb_reset", text, sizeof text) &&
          strcmp(text, "done") == 0);

    /* stop, then the report */
    CHECK(stand_in_signal(&bridge, SIGINT));
    CHECK(stand_in_until_exit(&bridge, 30000, device_handle, &device));
    CHECK(bridge.exit_status == 0);
    CHECK(device.bad_commands == 0);
    CHECK(report_is(&bridge, "batch_timeouts", 0));
    CHECK(report_is(&bridge, "resyncs", 1));
    CHECK(report_is(&bridge, "completions", 3));
    CHECK(report_is(&bridge, "returns_written", 3));
    CHECK(report_is(&bridge, "control_refusals", 0));
    CHECK(report_text(&bridge, "result", "pass"));

close:
    if (client.pid > 0 && !client_ended(&client)) {
        kill(client.pid, SIGKILL);
        waitpid(client.pid, NULL, 0);
    }
    if (failures != failures_before) {
        show_file(&bridge, "rbmctl.out");
        show_file(&bridge, "rbmctl.err");
    }
    stand_in_close(&bridge, failures != failures_before, files);
}

int main(int argc, char **argv)
{
    static const struct apps_case cases[] = {
        {"rings", test_rings},       {"decode", test_decode},   {"checks", test_checks},
        {"messages", test_messages}, {"payload", test_payload}, {"core_reset", test_core_reset},
        {"idle_after_resync", test_idle_after_resync},
        {"usb_reset_control", test_usb_reset_control}};

    return apps_main(argc, argv, __FILE__, cases, sizeof cases / sizeof cases[0]);
}

/* Consumer unit tests */
#include <stdio.h>
#include <string.h>

#include "apps_check.h"
#include "consumer.h"
#include "frame.h"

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

int main(void)
{
    test_rings();
    test_decode();
    test_checks();
    test_messages();
    test_payload();

    printf("apps_consume: %d checks, %d failed\n", checks, failures);
    return failures == 0 ? 0 : 1;
}

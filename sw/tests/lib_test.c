/* Bridge library tests */
#ifndef _DEFAULT_SOURCE
#define _DEFAULT_SOURCE
#endif
#define _XOPEN_SOURCE 700

#include <ctype.h>
#include <fcntl.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/file.h>
#include <time.h>
#include <unistd.h>

#include "lib_check.h"
#include "lib_script.h"
#include "lib_server.h"
#include "rbm.h"

#define MS                   1000000ull
#define US                   1000ull
#define SLACK_NS             (500 * US)

#define ADDRESS_ERRORS       0x1024u
#define ADDRESS_DROPPED      0x1028u
#define ADDRESS_SCRATCH      0x1030u
#define READ_ERRORS          WORD_READ(ADDRESS_ERRORS)

static struct script *script;
static struct rbm *bridge;
static struct rbm_batch *batch;

/* Set up and inspect */

static void open_script(void)
{
    struct rbm_transport transport;

    script = script_new();
    transport = script_transport(script);
    bridge = rbm_open_transport(&transport);
    if (!bridge) {
        printf("  rbm_open_transport failed: %s\n", rbm_open_error());
        exit(1);
    }
    batch = rbm_batch_new(bridge);
    if (!batch) {
        printf("  rbm_batch_new failed\n");
        exit(1);
    }
}

static void close_script(void)
{
    rbm_batch_free(batch);
    rbm_close(bridge);
    script_free(script);
}

static const struct script_transfer *transfer_from(size_t mark)
{
    for (size_t i = 0; i < script->transfer_count; i++)
        if (script->transfers[i].first >= mark && script->transfers[i].count)
            return &script->transfers[i];
    return NULL;
}

static size_t transfers_since(size_t mark)
{
    size_t count = 0;
    for (size_t i = 0; i < script->transfer_count; i++)
        if (script->transfers[i].first >= mark && script->transfers[i].count)
            count++;
    return count;
}

/* Compare the words sent since a mark, with the BRIDGE_ERRORS reads around them when asked. */
static void expect_sent(const char *name, size_t mark, const uint32_t *words, size_t count,
                        bool bracket)
{
    size_t seen_count;
    const uint32_t *seen = script_sent_since(script, mark, &seen_count);
    uint32_t *expected = malloc((count + 2) * sizeof *expected);
    size_t expected_count = 0;

    if (bracket)
        expected[expected_count++] = READ_ERRORS;
    memcpy(expected + expected_count, words, count * sizeof *words);
    expected_count += count;
    if (bracket)
        expected[expected_count++] = READ_ERRORS;
    check_words(name, seen, seen_count, expected, expected_count);
    free(expected);
}

static bool contains_text(const char *text, const char *part)
{
    size_t length = strlen(part);

    for (; text && *text; text++) {
        size_t i = 0;
        while (i < length && tolower((unsigned char)text[i]) == tolower((unsigned char)part[i]))
            i++;
        if (i == length)
            return true;
    }
    return false;
}

/* Opcode encoding */

static void case_register_write(void)
{
    open_script();
    size_t mark = script_mark(script);
    uint32_t expected[] = { 0x01000008u, 0x12345678u };

    rbm_queue_write(batch, 0x0008, 0x12345678u);
    check_equal("register_write.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    expect_sent("register_write.words", mark, expected, 2, true);
    check_equal("register_write.device", script->registers[0x008 / 4], 0x12345678u, "CONTROL");
    check_equal("register_write.transfers", transfers_since(mark), 1, "send calls");

    /* Check every bit of the address field */
    mark = script_mark(script);
    uint32_t high[] = { 0x0100FFFCu, 0xFFFFFFFFu };
    rbm_queue_write(batch, 0xFFFC, 0xFFFFFFFFu);
    rbm_run(batch);
    expect_sent("register_write.address_bits", mark, high, 2, true);
    close_script();
}

static void case_register_read(void)
{
    open_script();
    size_t mark = script_mark(script);
    uint32_t expected[] = { 0x02001308u };
    uint32_t value = 0;

    script->registers[0x1308 / 4] = 0x00002FFFu;
    rbm_queue_read(batch, 0x1308, &value);
    check_equal("register_read.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    expect_sent("register_read.words", mark, expected, 1, true);
    check_equal("register_read.value", value, 0x2FFFu, "TRACE_COUNT");
    check_equal("register_read.transfers", transfers_since(mark), 1, "send calls");
    check_equal("register_read.time", rbm_now(bridge), script->now_ns, "rbm_now against the transport");
    close_script();
}

static void case_memory_read(void)
{
    open_script();
    size_t mark = script_mark(script);
    uint32_t expected[] = { 0x03000005u, 0x04300010u };
    uint32_t words[5] = { 0 };
    bool data_equal = true;

    rbm_queue_memory_read(batch, 0x04300010u, words, 5);
    check_equal("memory_read.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    expect_sent("memory_read.words", mark, expected, 2, true);
    for (uint32_t i = 0; i < 5; i++)
        data_equal &= words[i] == script_memory_pattern(0x04300010u + 4 * i);
    check_true("memory_read.data", data_equal, "five words from 0x04300010");
    close_script();
}

static void case_memory_write(void)
{
    open_script();
    size_t mark = script_mark(script);
    uint32_t data[3] = { 0xA0000001u, 0xB0000002u, 0xC0000003u };
    uint32_t expected[] = { 0x04000003u, 0x04300100u, 0xA0000001u, 0xB0000002u, 0xC0000003u };
    bool stored = true;

    rbm_queue_memory_write(batch, 0x04300100u, data, 3);
    check_equal("memory_write.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");

    /* A batch of memory writes alone cannot move BRIDGE_ERRORS, so it has no bracket. */
    expect_sent("memory_write.words", mark, expected, 5, false);
    for (uint32_t i = 0; i < 3; i++)
        stored &= script_memory_word(script, 0x04300100u + 4 * i) == data[i];
    check_true("memory_write.device", stored, "three words at 0x04300100");
    close_script();
}

static void case_trace_read(void)
{
    open_script();
    size_t mark = script_mark(script);
    uint32_t expected[] = { 0x05000004u };
    uint64_t entries[4] = { 1, 1, 1, 1 };

    script_add_trace(script, 0xF00001234ull);
    script_add_trace(script, 0x2A1234567ull);
    script_add_trace(script, 0xDFFFFFFFFull);
    rbm_queue_trace_read(batch, entries, 4);
    check_equal("trace_read.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    expect_sent("trace_read.words", mark, expected, 1, false);
    check_equal("trace_read.entry0", entries[0], 0xF00001234ull, "time mark");
    check_equal("trace_read.entry1", entries[1], 0x2A1234567ull, "completion event");
    check_equal("trace_read.entry2", entries[2], 0xDFFFFFFFFull, "trigger mark");
    check_equal("trace_read.beyond_count", entries[3], 0, "entry past TRACE_COUNT");
    close_script();
}

static void case_response_words(void)
{
    uint32_t stream[] = {
        0x02000000u,                                  /* read, 1 */
        0x01000008u, 0x00000001u,                     /* write, 0 */
        0x03000007u, 0x00001000u,                     /* memory read, 7 */
        0x04000002u, 0x00002000u, 0xAu, 0xBu,         /* memory write, 0 */
        0x05000003u,                                  /* trace read, 6 */
    };
    uint32_t undefined[] = { 0x02000000u, 0x06000000u };

    check_equal("response_words.stream", (uint64_t)rbm_response_words(stream, 10), 14,
                "read, write, memory read 7, memory write 2, trace read 3");
    check_equal("response_words.cut", (uint64_t)rbm_response_words(stream, 8),
                (uint64_t)(long)RBM_ERROR_PROTOCOL, "memory write without its last word");
    check_equal("response_words.undefined", (uint64_t)rbm_response_words(undefined, 2),
                (uint64_t)(long)RBM_ERROR_PROTOCOL, "opcode 0x06");
    check_equal("response_words.empty", (uint64_t)rbm_response_words(undefined, 0), 0,
                "empty stream");
}

/* Batches */

static void case_batch_mixed(void)
{
    open_script();
    uint32_t id = 0, sweep = 0, frames = 0, trace_count = 0, free_total = 0, single = 0;
    uint32_t block[10], pair[3];
    uint64_t first[4], second[2];
    size_t pieces[] = { 1, 2, 3, 5, 7, 4, 1, 6, 11 };
    bool data_equal = true;

    for (uint64_t i = 0; i < 6; i++)
        script_add_trace(script, (i % 10) << 32 | (0x100u + i));
    script->registers[0x1104 / 4] = 77;
    script->registers[0x1308 / 4] = 6;
    script->registers[0x0010 / 4] = 31000;
    script->latency_ns = 3 * US;
    memcpy(script->pieces, pieces, sizeof pieces);
    script->piece_count = sizeof pieces / sizeof pieces[0];

    size_t mark = script_mark(script);
    rbm_queue_read(batch, 0x0000, &id);
    rbm_queue_memory_read(batch, 0x00200000u, block, 10);
    rbm_queue_trace_read(batch, first, 4);
    rbm_queue_write(batch, 0x001C, 1000);
    rbm_queue_read(batch, 0x001C, &sweep);
    rbm_queue_read(batch, 0x1104, &frames);
    rbm_queue_memory_read(batch, 0x00300004u, pair, 3);
    rbm_queue_trace_read(batch, second, 2);
    rbm_queue_read(batch, 0x1308, &trace_count);
    rbm_queue_memory_read(batch, 0x00000FFCu, &single, 1);
    rbm_queue_read(batch, 0x0010, &free_total);
    uint32_t expected[] = {
        0x02000000u, 0x0300000Au, 0x00200000u, 0x05000004u, 0x0100001Cu, 1000,
        0x0200001Cu, 0x02001104u, 0x03000003u, 0x00300004u, 0x05000002u, 0x02001308u,
        0x03000001u, 0x00000FFCu, 0x02000010u,
    };
    note("eleven commands, responses in pieces of 1 to 11 words, 3 us late");

    check_equal("batch_mixed.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    expect_sent("batch_mixed.words", mark, expected, sizeof expected / 4, true);
    check_equal("batch_mixed.transfers", transfers_since(mark), 1, "send calls for one batch");
    check_equal("batch_mixed.id", id, RBM_ID_VALUE, "ID");
    for (uint32_t i = 0; i < 10; i++)
        data_equal &= block[i] == script_memory_pattern(0x00200000u + 4 * i);
    check_true("batch_mixed.block", data_equal, "ten words from 0x00200000");
    data_equal = true;
    for (uint32_t i = 0; i < 3; i++)
        data_equal &= pair[i] == script_memory_pattern(0x00300004u + 4 * i);
    check_true("batch_mixed.pair", data_equal, "three words from 0x00300004");
    check_equal("batch_mixed.single", single, script_memory_pattern(0x00000FFCu), "one word");
    for (int i = 0; i < 4; i++)
        check_equal("batch_mixed.trace_first", first[i], (uint64_t)(i % 10) << 32 | (0x100u + i),
                    "entry %d", i);
    for (int i = 0; i < 2; i++)
        check_equal("batch_mixed.trace_second", second[i],
                    (uint64_t)((i + 4) % 10) << 32 | (0x104u + i), "entry %d", i + 4);
    check_equal("batch_mixed.sweep", sweep, 1000, "SWEEP_INTERVAL read after its write");
    check_equal("batch_mixed.frames", frames, 77, "PORT0_RX_FRAMES");
    check_equal("batch_mixed.trace_count", trace_count, 6, "TRACE_COUNT");
    check_equal("batch_mixed.free_total", free_total, 31000, "FREE_TOTAL");
    check_equal("batch_mixed.pieces", script->receive_calls >= 9, 1, "receives %llu",
                (unsigned long long)script->receive_calls);

    /* Run the emptied batch again */
    mark = script_mark(script);
    rbm_queue_read(batch, 0x1104, &frames);
    script->registers[0x1104 / 4] = 78;
    check_equal("batch_mixed.again", (uint64_t)rbm_run(batch), RBM_OK, "second run");
    check_equal("batch_mixed.again_value", frames, 78, "PORT0_RX_FRAMES");
    uint32_t again[] = { 0x02001104u };
    expect_sent("batch_mixed.again_words", mark, again, 1, true);
    close_script();
}

static void case_batch_partial_send(void)
{
    open_script();
    uint32_t values[12];
    uint32_t expected[12];

    script->send_limit = 3;
    for (uint32_t i = 0; i < 12; i++) {
        script->registers[(0x1200 + 4 * i) / 4] = 0xC0DE0000u + i;
        expected[i] = WORD_READ(0x1200 + 4 * i);
    }
    size_t mark = script_mark(script);
    for (uint32_t i = 0; i < 12; i++)
        rbm_queue_read(batch, (uint16_t)(0x1200 + 4 * i), &values[i]);
    note("twelve reads through a transport that takes three words a call");
    check_equal("partial_send.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    expect_sent("partial_send.words", mark, expected, 12, true);
    for (uint32_t i = 0; i < 12; i++)
        check_equal("partial_send.values", values[i], 0xC0DE0000u + i, "read %u", i);
    close_script();
}

static void case_read_counters(void)
{
    open_script();
    struct rbm_counters counters;
    bool block_listed = true;

    for (uint32_t address = 0; address < 0x2000; address += 4)
        script->registers[address / 4] = 0x00C00000u + address;
    script->registers[0] = RBM_ID_VALUE;

    size_t mark = script_mark(script);
    check_equal("read_counters.result", (uint64_t)rbm_read_counters(bridge, &counters), RBM_OK,
                "from rbm_read_counters");
    check_equal("read_counters.transfers", transfers_since(mark), 1, "one round trip");
    for (int i = 0; i < RBM_COUNTERS; i++) {
        uint16_t address = rbm_counter_address((enum rbm_counter)i);
        if (address == 0x1020)
            continue;
        check_equal("read_counters.values", counters.value[i], 0x00C00000u + address, "%s",
                    rbm_counter_name((enum rbm_counter)i));
    }

    /* Check that every block counter of the register map is listed */
    for (uint16_t address = 0x100; address <= 0x148; address += 4) {
        bool found = false;
        for (int i = 0; i < RBM_COUNTERS; i++)
            found |= rbm_counter_address((enum rbm_counter)i) == address;
        block_listed &= found;
    }
    check_true("read_counters.block_listed", block_listed, "0x100 to 0x148");
    close_script();
}

static void case_backpressure(void)
{
    open_script();
    const uint32_t read_base = 0x00500000u, write_base = 0x04310000u;
    uint32_t *first = calloc(4000, sizeof *first);
    uint32_t *data = malloc(3000 * sizeof *data);
    uint32_t *back = calloc(3000, sizeof *back);
    uint32_t values[20];
    bool first_equal = true;

    /* Take no command word while 1,024 responses wait unread */
    script->out_limit = 1024;
    script->pieces[0] = 64;
    script->piece_count = 1;
    for (uint32_t i = 0; i < 20; i++)
        script->registers[(0x1100 + 4 * i) / 4] = 0xFEED0000u + i;
    for (uint32_t i = 0; i < 3000; i++)
        data[i] = 0x3C000000u + i;

    rbm_queue_memory_read(batch, read_base, first, 4000);
    for (uint32_t i = 0; i < 20; i++)
        rbm_queue_read(batch, (uint16_t)(0x1100 + 4 * i), &values[i]);
    rbm_queue_memory_write(batch, write_base, data, 3000);
    rbm_queue_memory_read(batch, write_base, back, 3000);
    note("a batch of 7,020 response words through a bridge that holds back commands "
         "while 1,024 responses wait");
    check_equal("backpressure.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    check_true("backpressure.engaged", script->short_sends > 0, "%llu short sends",
               (unsigned long long)script->short_sends);
    check_true("backpressure.steps", !script->overrun, "%llu transport calls",
               (unsigned long long)script->steps);
    for (uint32_t i = 0; i < 4000; i++)
        first_equal &= first[i] == script_memory_pattern(read_base + 4 * i);
    check_true("backpressure.first_read", first_equal, "4,000 words from 0x%08x", read_base);
    for (uint32_t i = 0; i < 20; i++)
        check_equal("backpressure.values", values[i], 0xFEED0000u + i, "read %u", i);
    check_true("backpressure.read_back", !memcmp(back, data, 3000 * sizeof *data),
               "3,000 words written and read back");
    free(first);
    free(data);
    free(back);
    close_script();
}

static void case_sleep(void)
{
    open_script();
    struct rbm_statistics before, after;

    /* Sleep 5 ms with a stray word in the middle */
    uint64_t start = script->now_ns;
    script_inject(script, start + 1 * MS, 0x0DD0D00Du);
    rbm_get_statistics(bridge, &before);
    check_equal("sleep.result", (uint64_t)rbm_sleep(bridge, 5 * MS), RBM_OK, "rbm_sleep of 5 ms");
    rbm_get_statistics(bridge, &after);
    uint64_t slept = script->now_ns - start;
    check_true("sleep.long_enough", slept >= 5 * MS, "slept %llu ns", (unsigned long long)slept);
    check_true("sleep.not_late", slept <= 5 * MS + SLACK_NS, "slept %llu ns",
               (unsigned long long)slept);
    check_equal("sleep.stray", after.stray_words - before.stray_words, 1, "stray words counted");

    /* Sleep 1 ms on a clock that stands still for 500 receives */
    script->frozen = true;
    script->frozen_poll_limit = 500;
    script->frozen_wall_us = 100;
    start = script->now_ns;
    check_equal("sleep.frozen_result", (uint64_t)rbm_sleep(bridge, 1 * MS), RBM_OK,
                "rbm_sleep on a stopped clock");
    check_equal("sleep.frozen_polls", script->frozen_polls, 500, "receives before it returned");
    check_true("sleep.frozen_time", script->now_ns - start >= 1 * MS, "slept %llu ns",
               (unsigned long long)(script->now_ns - start));
    close_script();
}

static void case_busy(void)
{
    open_script();

    /* Clear the high-water marks, busy for three STATUS reads */
    script->latency_ns = 20 * US;
    script->registers[0x004 / 4] = 0x3;
    script->watch_address = 0x004;
    script->watch_reads = 3;
    script->watch_value_after = 0x1;
    size_t mark = script_mark(script);
    check_equal("busy.clear_result", (uint64_t)rbm_high_water_clear(bridge), RBM_OK,
                "busy clears after three reads");
    size_t count;
    const uint32_t *seen = script_sent_since(script, mark, &count);
    bool written = false;
    for (size_t i = 0; i + 1 < count; i++)
        written |= seen[i] == WORD_WRITE(0x020) && seen[i + 1] == 1;
    check_true("busy.clear_written", written, "HIGH_WATER_CLEAR written with 1");
    check_equal("busy.polled", script->watch_reads, 0, "STATUS reads left");

    /* Give up on a busy bit that never clears, by transport time */
    script->registers[0x004 / 4] = 0x3;
    script->watch_reads = 0;
    script->step_ns = 10 * MS;
    script->wall_us_per_wait = 0;
    uint64_t start = script->now_ns;
    check_equal("busy.stuck_result", (uint64_t)rbm_high_water_clear(bridge),
                (uint64_t)RBM_ERROR_BUSY, "STATUS bit 1 stuck");
    check_true("busy.stuck_time", script->now_ns - start >= RBM_BUSY_TIMEOUT_NS,
               "gave up after %llu ns", (unsigned long long)(script->now_ns - start));
    close_script();
}

/* Memory longer than one command */

static void case_memory_read_long(void)
{
    open_script();
    const size_t total = 140000;
    const uint32_t base = 0x01000000u;
    uint32_t *words = calloc(total, sizeof *words);
    size_t pieces[] = { 4093, 1, 777, 65535, 2 };
    size_t seen_count, covered = 0, commands = 0;
    bool shaped = true, data_equal = true;

    memcpy(script->pieces, pieces, sizeof pieces);
    script->piece_count = 5;
    size_t mark = script_mark(script);
    rbm_queue_memory_read(batch, base, words, total);
    note("memory read of %zu words from 0x%08x", total, base);
    check_equal("memory_read_long.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");

    /* Walk the commands between the two BRIDGE_ERRORS reads */
    const uint32_t *seen = script_sent_since(script, mark, &seen_count);
    size_t i = 0;
    if (seen_count && seen[0] == READ_ERRORS)
        i = 1;
    for (; i + 1 < seen_count; i += 2) {
        uint32_t count = seen[i] & 0xFFFF;
        if (seen[i] >> 16 != RBM_OP_MEMORY_READ << 8 || count == 0 ||
            seen[i + 1] != base + 4 * covered) {
            printf("  command %zu: 0x%08x 0x%08x after %zu words\n", commands, seen[i], seen[i + 1],
                   covered);
            shaped = false;
            break;
        }
        covered += count;
        commands++;
    }
    note("%zu memory read commands", commands);
    check_true("memory_read_long.commands", shaped, "opcode, count 1-65,535 and advancing address");
    check_equal("memory_read_long.covered", covered, total, "words asked for");
    check_equal("memory_read_long.trailer", seen_count ? seen[seen_count - 1] : 0, READ_ERRORS,
                "last word sent");
    for (size_t k = 0; k < total && data_equal; k++)
        if (words[k] != script_memory_pattern(base + 4 * (uint32_t)k)) {
            printf("  word %zu is 0x%08x\n", k, words[k]);
            data_equal = false;
        }
    check_true("memory_read_long.data", data_equal, "every word in order");
    free(words);
    close_script();
}

static void case_memory_write_long(void)
{
    open_script();
    const size_t total = 70001;
    const uint32_t base = RBM_HOST_AREA;
    uint32_t *words = malloc(total * sizeof *words);
    uint32_t *back = calloc(total, sizeof *back);
    size_t seen_count, covered = 0, commands = 0;
    bool shaped = true, data_equal = true, stored = true;

    for (size_t k = 0; k < total; k++)
        words[k] = 0x7E000000u ^ (uint32_t)(k * 2654435761u);
    size_t mark = script_mark(script);
    rbm_queue_memory_write(batch, base, words, total);
    note("memory write of %zu words to 0x%08x", total, base);
    check_equal("memory_write_long.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");

    /* Walk the commands and compare their data words */
    const uint32_t *seen = script_sent_since(script, mark, &seen_count);
    size_t i = 0;
    while (i < seen_count && shaped) {
        if (seen[i] == READ_ERRORS) {
            i++;
            continue;
        }
        uint32_t count = seen[i] & 0xFFFF;
        if (seen[i] >> 16 != RBM_OP_MEMORY_WRITE << 8 || count == 0 || i + 2 + count > seen_count ||
            seen[i + 1] != base + 4 * covered) {
            printf("  command %zu: 0x%08x after %zu words\n", commands, seen[i], covered);
            shaped = false;
            break;
        }
        for (uint32_t k = 0; k < count && data_equal; k++)
            if (seen[i + 2 + k] != words[covered + k]) {
                printf("  data word %zu is 0x%08x\n", covered + k, seen[i + 2 + k]);
                data_equal = false;
            }
        covered += count;
        commands++;
        i += 2 + count;
    }
    note("%zu memory write commands", commands);
    check_true("memory_write_long.commands", shaped, "opcode, count 1-65,535 and advancing address");
    check_equal("memory_write_long.covered", covered, total, "words written");
    check_true("memory_write_long.wire_data", data_equal, "data words in order");
    for (size_t k = 0; k < total && stored; k++)
        stored = script_memory_word(script, base + 4 * (uint32_t)k) == words[k];
    check_true("memory_write_long.device", stored, "device memory after the write");

    /* Read it back through the library */
    rbm_queue_memory_read(batch, base, back, total);
    check_equal("memory_write_long.read_result", (uint64_t)rbm_run(batch), RBM_OK, "read back");
    check_true("memory_write_long.read_back", !memcmp(back, words, total * sizeof *words),
               "read back equals written");
    free(words);
    free(back);
    close_script();
}

/* The 0xBADACCE5 rule */

static void case_access_value(void)
{
    open_script();
    uint32_t value = 0;

    script->registers[0x0010 / 4] = RBM_ACCESS_ERROR;
    script->registers[ADDRESS_ERRORS / 4] = 41;
    rbm_queue_read(batch, 0x0010, &value);
    check_equal("access_value.result", (uint64_t)rbm_run(batch), RBM_OK,
                "FREE_TOTAL holds 0xBADACCE5, BRIDGE_ERRORS still");
    check_equal("access_value.value", value, RBM_ACCESS_ERROR, "FREE_TOTAL");
    check_equal("access_value.errors", rbm_batch_errors(batch), 0, "BRIDGE_ERRORS movement");
    close_script();
}

static void case_access_error(void)
{
    open_script();
    uint32_t value = 0, before = 0;

    script->registers[ADDRESS_ERRORS / 4] = 41;
    script->registers[0x0004 / 4] = 3;
    rbm_queue_read(batch, 0x0004, &before);
    rbm_queue_read(batch, 0x1034, &value);
    int result = rbm_run(batch);
    check_equal("access_error.result", (uint64_t)result, (uint64_t)RBM_ERROR_ACCESS,
                "read of 0x1034 got pslverr");
    check_equal("access_error.errors", rbm_batch_errors(batch), 1, "BRIDGE_ERRORS movement");
    check_true("access_error.text", rbm_error_text(bridge) && *rbm_error_text(bridge),
               "error text '%s'", rbm_error_text(bridge) ? rbm_error_text(bridge) : "(null)");

    /* Report a write that got pslverr */
    rbm_queue_write(batch, 0x1038, 5);
    check_equal("access_error.write_result", (uint64_t)rbm_run(batch), (uint64_t)RBM_ERROR_ACCESS,
                "write of 0x1038 got pslverr");
    check_equal("access_error.write_errors", rbm_batch_errors(batch), 1, "BRIDGE_ERRORS movement");

    /* Report a memory read with read_error */
    uint32_t words[4];
    script->memory_error_first = 0x00400008u;
    script->memory_error_last = 0x00400008u;
    rbm_queue_memory_read(batch, 0x00400000u, words, 4);
    check_equal("access_error.memory_result", (uint64_t)rbm_run(batch), (uint64_t)RBM_ERROR_ACCESS,
                "memory read with one read_error word");

    /* Check that the next clean batch passes */
    rbm_queue_read(batch, 0x0004, &value);
    check_equal("access_error.clean_after", (uint64_t)rbm_run(batch), RBM_OK, "STATUS read");
    check_equal("access_error.clean_value", value, 3, "STATUS");
    close_script();
}

/* Time-out and recovery */

static uint32_t scratch_value_sent(size_t mark)
{
    size_t count;
    const uint32_t *seen = script_sent_since(script, mark, &count);
    return count >= 2 ? seen[1] : 0;
}

static void case_timeout_recovery(void)
{
    open_script();
    uint32_t values[3] = { 0 }, after = 0;
    struct rbm_statistics statistics;

    for (int i = 0; i < 3; i++)
        script->registers[(0x1104 + 4 * i) / 4] = 0x1000u + (uint32_t)i;
    script->registers[ADDRESS_DROPPED / 4] = 5;

    /* Let the first two response words through and hold the other three
       until the scratch write, so they come as stale words ahead of it.
       Two more stale words arrive while the library keeps quiet. */
    uint64_t start = script->now_ns;
    script->hold_after = script->responses + 2;
    script->release_on_scratch = true;
    script_inject(script, start + 10500 * US, 0x57A1E001u);
    script_inject(script, start + 11900 * US, 0x57A1E002u);
    size_t pieces[] = { 1, 2 };
    memcpy(script->pieces, pieces, sizeof pieces);
    script->piece_count = 2;

    size_t mark = script_mark(script);
    for (int i = 0; i < 3; i++)
        rbm_queue_read(batch, (uint16_t)(0x1104 + 4 * i), &values[i]);
    note("three reads whose responses stop after two words");
    int result = rbm_run(batch);
    size_t recovery_mark = mark + 5;

    check_equal("timeout.batch_time", transfer_from(mark) ? transfer_from(mark)->time_ns : 1,
                start, "the batch is sent at once");
    check_equal("timeout.result", (uint64_t)result, (uint64_t)RBM_ERROR_TIMEOUT, "from rbm_run");
    check_equal("timeout.dropped", rbm_last_dropped(bridge), 5, "BRIDGE_DROPPED from the resync");
    check_equal("timeout.scratch_writes", script->scratch_writes, 1, "resync attempts");

    /* Check the quiet time: the last stale word at 11.9 ms, then 2 ms */
    uint64_t scratch_ns = script->scratch_write_ns[0] - start;
    note("scratch write at %.3f ms", scratch_ns / 1e6);
    check_true("timeout.quiet_long_enough", scratch_ns >= 13900 * US, "scratch written at %llu ns",
               (unsigned long long)scratch_ns);
    check_true("timeout.quiet_not_late", scratch_ns <= 13900 * US + SLACK_NS,
               "scratch written at %llu ns", (unsigned long long)scratch_ns);

    /* Check the resync batch: write R, read R, read BRIDGE_DROPPED */
    uint32_t scratch = scratch_value_sent(recovery_mark);
    uint32_t expected[] = { WORD_WRITE(ADDRESS_SCRATCH), scratch, WORD_READ(ADDRESS_SCRATCH),
                            WORD_READ(ADDRESS_DROPPED) };
    expect_sent("timeout.resync_words", recovery_mark, expected, 4, false);
    size_t last = script->transfer_count - 1;
    check_equal("timeout.resync_transfer", script->transfers[last].count, 4, "words in the last send");
    check_equal("timeout.original_words", script->sent[mark + 1], WORD_READ(0x1104), "first read");

    /* Check that the stream is in step again */
    mark = script_mark(script);
    script->pieces[0] = 0;
    script->piece_count = 0;
    rbm_queue_read(batch, 0x1108, &after);
    check_equal("timeout.after_result", (uint64_t)rbm_run(batch), RBM_OK, "next batch");
    check_equal("timeout.after_value", after, 0x1001u, "PORT0_RX_CRC_ERRORS");
    rbm_get_statistics(bridge, &statistics);
    check_equal("timeout.statistics", statistics.resyncs, 1, "resyncs counted");
    close_script();
}

static void case_late_in_time(void)
{
    open_script();
    uint32_t values[3] = { 0 };

    for (int i = 0; i < 3; i++)
        script->registers[(0x1200 + 4 * i) / 4] = 0x2000u + (uint32_t)i;
    script->registers[ADDRESS_ERRORS / 4] = 12;

    /* Hold every word and hand them over 9.9 ms apart, 49.5 ms in all */
    uint64_t start = script->now_ns;
    uint32_t answers[] = { 12, 0x2000u, 0x2001u, 0x2002u, 12 };
    script->hold_after = script->responses;
    for (int i = 0; i < 5; i++)
        script_inject(script, start + (uint64_t)(i + 1) * 9900 * US, answers[i]);
    for (int i = 0; i < 3; i++)
        rbm_queue_read(batch, (uint16_t)(0x1200 + 4 * i), &values[i]);
    note("five response words 9.9 ms apart");
    check_equal("late_in_time.result", (uint64_t)rbm_run(batch), RBM_OK, "from rbm_run");
    for (int i = 0; i < 3; i++)
        check_equal("late_in_time.values", values[i], 0x2000u + (uint32_t)i, "read %d", i);
    check_equal("late_in_time.scratch_writes", script->scratch_writes, 0, "no resync");
    check_true("late_in_time.waited", script->now_ns - start >= 49500 * US, "returned at %llu ns",
               (unsigned long long)(script->now_ns - start));
    close_script();
}

static void case_frozen_clock(void)
{
    open_script();
    uint32_t value = 0;
    struct timespec wall_start, wall_end;

    /* Freeze the clock for 2,000 empty receives and at least 100 ms of wall time */
    script->registers[ADDRESS_DROPPED / 4] = 2;
    script->hold_after = script->responses;
    script->release_on_scratch = true;
    script->frozen = true;
    script->frozen_poll_limit = 2000;
    script->frozen_wall_us = 50;
    script->sent_when_frozen = script_mark(script) + 3;
    uint64_t start = script->now_ns;

    clock_gettime(CLOCK_MONOTONIC, &wall_start);
    rbm_queue_read(batch, 0x0004, &value);
    note("a read whose response never comes, clock stopped for 2,000 receives");
    int result = rbm_run(batch);
    clock_gettime(CLOCK_MONOTONIC, &wall_end);

    check_equal("frozen.polls", script->frozen_polls, 2000,
                "empty receives before the library gave up");
    check_equal("frozen.quiet_while_frozen", script->sent_when_thawed, script->sent_when_frozen,
                "words sent while the clock stood still");
    check_equal("frozen.result", (uint64_t)result, (uint64_t)RBM_ERROR_TIMEOUT, "from rbm_run");
    check_true("frozen.transport_time", script->scratch_writes &&
               script->scratch_write_ns[0] - start >= 12 * MS, "scratch written %llu ns after the send",
               (unsigned long long)(script->scratch_write_ns[0] - start));
    note("wall time %.0f ms", (wall_end.tv_sec - wall_start.tv_sec) * 1e3 +
         (wall_end.tv_nsec - wall_start.tv_nsec) / 1e6);
    close_script();
}

static void case_slow_clock(void)
{
    open_script();
    uint32_t value = 0;

    /* Let every millisecond of transport time take 15 ms of wall time */
    script->registers[ADDRESS_DROPPED / 4] = 4;
    script->hold_after = script->responses;
    script->release_on_scratch = true;
    script->step_ns = 1 * MS;
    script->wall_us_per_wait = 15000;
    uint64_t start = script->now_ns;

    rbm_queue_read(batch, 0x0004, &value);
    note("a read whose response never comes, transport time 15 times slower than wall time");
    int result = rbm_run(batch);
    check_equal("slow.result", (uint64_t)result, (uint64_t)RBM_ERROR_TIMEOUT, "from rbm_run");
    check_equal("slow.dropped", rbm_last_dropped(bridge), 4, "BRIDGE_DROPPED");
    check_true("slow.transport_time", script->scratch_writes &&
               script->scratch_write_ns[0] - start >= 12 * MS, "scratch written %llu ns after the send",
               (unsigned long long)(script->scratch_write_ns[0] - start));
    close_script();
}

static void expect_lost(const char *name, uint64_t start, uint64_t first_ns)
{
    char check[80];

    snprintf(check, sizeof check, "%s.attempts", name);
    check_equal(check, script->scratch_writes, 3, "scratch writes");
    for (size_t k = 0; k < 3 && k < script->scratch_writes; k++) {
        uint64_t at = script->scratch_write_ns[k] - start;
        uint64_t earliest = first_ns + k * 12 * MS;
        note("attempt %zu at %.3f ms", k + 1, at / 1e6);
        snprintf(check, sizeof check, "%s.attempt_early", name);
        check_true(check, at >= earliest, "attempt %zu at %llu ns", k + 1, (unsigned long long)at);
        snprintf(check, sizeof check, "%s.attempt_late", name);
        check_true(check, at <= earliest + SLACK_NS * (k + 1), "attempt %zu at %llu ns", k + 1,
                   (unsigned long long)at);
    }
    snprintf(check, sizeof check, "%s.gave_up", name);
    check_true(check, script->now_ns - start >= first_ns + 34 * MS,
               "returned %llu ns after the start", (unsigned long long)(script->now_ns - start));
}

static void case_lost_silent(void)
{
    open_script();
    uint32_t value = 0;

    script->silent = true;
    uint64_t start = script->now_ns;
    rbm_queue_read(batch, 0x0004, &value);
    note("a device that never answers again");
    check_equal("lost_silent.result", (uint64_t)rbm_run(batch), (uint64_t)RBM_ERROR_LOST,
                "from rbm_run");
    expect_lost("lost_silent", start, 12 * MS);
    check_true("lost_silent.text", rbm_error_text(bridge) && *rbm_error_text(bridge),
               "error text '%s'", rbm_error_text(bridge) ? rbm_error_text(bridge) : "(null)");
    close_script();
}

static void case_lost_wrong_scratch(void)
{
    open_script();
    uint32_t dropped = 0;

    /* The device answers, but never with the value written */
    script->scratch_xor = 0xFFFFFFFFu;
    uint64_t start = script->now_ns;
    note("an explicit resync whose scratch value never comes back");
    check_equal("lost_scratch.result", (uint64_t)rbm_resync(bridge, &dropped),
                (uint64_t)RBM_ERROR_LOST, "from rbm_resync");
    expect_lost("lost_scratch", start, 2 * MS);
    close_script();
}

static void case_resync_explicit(void)
{
    open_script();
    uint32_t dropped = 0;

    script->registers[ADDRESS_DROPPED / 4] = 9;
    uint64_t start = script->now_ns;
    script_inject(script, start + 500 * US, 0x0BAD0001u);
    script_inject(script, start + 1500 * US, 0x0BAD0002u);
    size_t mark = script_mark(script);
    note("an explicit resync with two stray words in its quiet time");
    check_equal("resync.result", (uint64_t)rbm_resync(bridge, &dropped), RBM_OK, "from rbm_resync");
    check_equal("resync.dropped", dropped, 9, "BRIDGE_DROPPED");
    check_equal("resync.last_dropped", rbm_last_dropped(bridge), 9, "rbm_last_dropped");
    uint64_t at = script->scratch_writes ? script->scratch_write_ns[0] - start : 0;
    check_true("resync.quiet", at >= 3500 * US && at <= 3500 * US + SLACK_NS,
               "scratch written at %llu ns", (unsigned long long)at);
    uint32_t expected[] = { WORD_WRITE(ADDRESS_SCRATCH), scratch_value_sent(mark),
                            WORD_READ(ADDRESS_SCRATCH), WORD_READ(ADDRESS_DROPPED) };
    expect_sent("resync.words", mark, expected, 4, false);
    close_script();
}

/* Exclusive open */

static void case_dev_lock(void)
{
    int master = posix_openpt(O_RDWR | O_NOCTTY);
    char device[200], name[220];

    if (master < 0 || grantpt(master) || unlockpt(master) || !ptsname(master)) {
        perror("pseudo-terminal");
        exit(1);
    }
    snprintf(device, sizeof device, "%s", ptsname(master));
    snprintf(name, sizeof name, "dev:%s", device);

    /* Hold the lock from another open */
    int holder = open(device, O_RDWR | O_NOCTTY);
    check_true("dev_lock.holder", holder >= 0 && !flock(holder, LOCK_EX | LOCK_NB),
               "lock %s", device);
    note("%s locked by the test", name);
    struct rbm *held = rbm_open(name);
    check_true("dev_lock.refused", held == NULL, "rbm_open of a locked device");
    const char *text = rbm_open_error();
    note("open error: %s", text ? text : "(null)");
    check_true("dev_lock.text", text && (contains_text(text, "lock") || contains_text(text, device)),
               "'%s' names neither the lock nor the device", text ? text : "(null)");
    if (held)
        rbm_close(held);

    /* Open it free, then a second time through the library */
    flock(holder, LOCK_UN);
    close(holder);
    struct rbm *first = rbm_open(name);
    check_true("dev_lock.free_open", first != NULL, "rbm_open of a free device: %s",
               first ? "" : rbm_open_error());
    struct rbm *second = rbm_open(name);
    check_true("dev_lock.second_open", second == NULL, "second rbm_open while the first holds it");
    if (second)
        rbm_close(second);
    if (first)
        rbm_close(first);
    struct rbm *again = rbm_open(name);
    check_true("dev_lock.reopen", again != NULL, "rbm_open after close: %s",
               again ? "" : rbm_open_error());
    if (again)
        rbm_close(again);
    close(master);
}

/* Simulator sockets */

static void case_sim_refused(void)
{
    struct server server;
    struct server_options options = { .refuse_reason = "bridge already has a client" };
    char name[320];
    uint32_t value = 0;
    int result = RBM_OK;
    const char *text;

    if (!server_start(&server, &options))
        exit(1);
    snprintf(name, sizeof name, "sim:%s", server.path);
    note("server refuses with '%s'", options.refuse_reason);
    struct rbm *client = rbm_open(name);
    if (client) {
        struct rbm_batch *reads = rbm_batch_new(client);
        rbm_queue_read(reads, 0x0000, &value);
        result = rbm_run(reads);
        text = rbm_error_text(client);
        note("open passed, first batch gave %s: %s", rbm_result_name(result), text ? text : "(null)");
        check_equal("sim_refused.result", (uint64_t)result, (uint64_t)RBM_ERROR_REFUSED,
                    "first batch after a refusal");
        check_true("sim_refused.text", contains_text(text, options.refuse_reason),
                   "'%s' lacks the reason", text ? text : "(null)");
        rbm_batch_free(reads);
        rbm_close(client);
    } else {
        text = rbm_open_error();
        note("open failed: %s", text ? text : "(null)");
        check_true("sim_refused.result", true, "open failed");
        check_true("sim_refused.text", contains_text(text, options.refuse_reason),
                   "'%s' lacks the reason", text ? text : "(null)");
    }
    server_finish(&server);
}

static void case_sim_time(void)
{
    struct server server;
    struct server_options options = {
        .start_ps = 5000000,
        .reply_step_ps = 2500000,
        .silent_from = 2,
        .tick_ps = 1000000000,
        .tick_wall_ms = 20,
        .tick_limit = 200,
        .dropped = 3,
        .id = RBM_ID_VALUE,
    };
    char name[320];
    uint32_t id = 0, status = 0;

    if (!server_start(&server, &options))
        exit(1);
    snprintf(name, sizeof name, "sim:%s", server.path);
    struct rbm *client = rbm_open(name);
    if (!client) {
        printf("  rbm_open %s failed: %s\n", name, rbm_open_error());
        exit(1);
    }
    struct rbm_batch *reads = rbm_batch_new(client);

    /* Read ID, answered at 7.5 us */
    rbm_queue_read(reads, 0x0000, &id);
    check_equal("sim_time.read_result", (uint64_t)rbm_run(reads), RBM_OK, "ID read");
    check_equal("sim_time.id", id, RBM_ID_VALUE, "ID");
    check_equal("sim_time.now", rbm_now(client), 7500, "time of the WORDS reply");

    /* Let the next read go unanswered, with 1 ms of simulated time per 20 ms of wall time */
    uint64_t sent_ns = rbm_now(client);
    rbm_queue_read(reads, 0x0004, &status);
    note("a read the server leaves unanswered, simulated time 20 times slower than wall time");
    int result = rbm_run(reads);
    uint64_t returned_ns = rbm_now(client);
    note("rbm_run gave %s at %.3f ms of simulated time", rbm_result_name(result), returned_ns / 1e6);
    check_equal("sim_time.timeout_result", (uint64_t)result, (uint64_t)RBM_ERROR_TIMEOUT, "from rbm_run");
    check_equal("sim_time.dropped", rbm_last_dropped(client), 3, "BRIDGE_DROPPED");
    check_true("sim_time.waited", returned_ns - sent_ns >= 12 * MS, "returned %llu ns after the send",
               (unsigned long long)(returned_ns - sent_ns));

    /* Read ID once more */
    id = 0;
    rbm_queue_read(reads, 0x0000, &id);
    check_equal("sim_time.after_result", (uint64_t)rbm_run(reads), RBM_OK, "ID read after the resync");
    check_equal("sim_time.after_id", id, RBM_ID_VALUE, "ID");
    rbm_batch_free(reads);
    rbm_close(client);
    server_finish(&server);

    /* Check the messages the server took */
    const struct server_message *first = NULL, *scratch = NULL;
    bool zero_times = true;
    for (size_t i = 0; i < server.message_count; i++) {
        const struct server_message *message = &server.messages[i];
        if (message->kind == 2 && !first)
            first = message;
        if (message->kind == 2 && message->word_count && message->words[0] == WORD_WRITE(ADDRESS_SCRATCH) &&
            !scratch)
            scratch = message;
        if (message->kind == 2)
            zero_times &= message->time_ps == 0;
    }
    check_true("sim_time.ended", server.ended, "server log complete");
    check_true("sim_time.first_words", first && first->length == 12 && first->word_count == 3 &&
               first->words[0] == READ_ERRORS && first->words[1] == WORD_READ(0) &&
               first->words[2] == READ_ERRORS, "first WORDS message");
    check_true("sim_time.client_time_zero", zero_times, "client messages carry time zero");
    check_true("sim_time.scratch_seen", scratch != NULL, "resync batch reached the server");
    if (scratch) {
        note("resync batch arrived at %.3f ms of simulated time", scratch->server_ps / 1e9);
        check_true("sim_time.scratch_time", scratch->server_ps >= sent_ns * 1000 + 12000000000ull,
                   "resync at %llu ps", (unsigned long long)scratch->server_ps);
        check_true("sim_time.scratch_words", scratch->word_count == 4 &&
                   scratch->words[2] == WORD_READ(ADDRESS_SCRATCH) &&
                   scratch->words[3] == WORD_READ(ADDRESS_DROPPED), "resync batch words");
    }
}

static void case_sim_pieces(void)
{
    struct server server;
    struct server_options options = {
        .start_ps = 1000000,
        .reply_step_ps = 1000000,
        .split_words = 7,
        .split_step_ps = 100000,
        .chunk_bytes = 5,
        .id = RBM_ID_VALUE,
    };
    char name[320];
    uint32_t words[100], id = 0, status = 0;
    bool data_equal = true;

    if (!server_start(&server, &options))
        exit(1);
    snprintf(name, sizeof name, "sim:%s", server.path);
    struct rbm *client = rbm_open(name);
    if (!client) {
        printf("  rbm_open %s failed: %s\n", name, rbm_open_error());
        exit(1);
    }
    struct rbm_batch *reads = rbm_batch_new(client);

    /* Read 104 words, answered in WORDS of 7 behind TIME messages, 5 bytes a write */
    rbm_queue_read(reads, 0x0000, &id);
    rbm_queue_memory_read(reads, 0x00600000u, words, 100);
    rbm_queue_read(reads, 0x0004, &status);
    note("104 response words in messages of 7 words, written 5 bytes at a time");
    check_equal("sim_pieces.result", (uint64_t)rbm_run(reads), RBM_OK, "from rbm_run");
    check_equal("sim_pieces.id", id, RBM_ID_VALUE, "ID");
    for (uint32_t i = 0; i < 100; i++)
        data_equal &= words[i] == script_memory_pattern(0x00600000u + 4 * i);
    check_true("sim_pieces.data", data_equal, "100 words from 0x00600000");
    check_equal("sim_pieces.status", status, 0, "STATUS");

    /* The last piece went out at 2 us plus 15 steps of 100 ns */
    check_equal("sim_pieces.now", rbm_now(client), 3500, "time of the last message");
    rbm_batch_free(reads);
    rbm_close(client);
    server_finish(&server);
    check_true("sim_pieces.ended", server.ended, "server log complete");
}

static void case_sim_sleep(void)
{
    struct server server;
    struct server_options options = {
        .start_ps = 1000000,
        .tick_ps = 100000000,
        .tick_always = true,
        .tick_wall_ms = 2,
        .tick_limit = 400,
        .id = RBM_ID_VALUE,
    };
    char name[320];

    if (!server_start(&server, &options))
        exit(1);
    snprintf(name, sizeof name, "sim:%s", server.path);
    struct rbm *client = rbm_open(name);
    if (!client) {
        printf("  rbm_open %s failed: %s\n", name, rbm_open_error());
        exit(1);
    }

    /* Sleep 2 ms while TIME comes every 100 us of simulated time */
    uint64_t start = rbm_now(client);
    note("rbm_sleep of 2 ms with TIME every 100 us of simulated time");
    check_equal("sim_sleep.result", (uint64_t)rbm_sleep(client, 2 * MS), RBM_OK, "rbm_sleep");
    uint64_t slept = rbm_now(client) - start;
    note("slept %.3f ms of simulated time", slept / 1e6);
    check_true("sim_sleep.long_enough", slept >= 2 * MS, "slept %llu ns", (unsigned long long)slept);
    check_true("sim_sleep.not_late", slept <= 2 * MS + SLACK_NS, "slept %llu ns",
               (unsigned long long)slept);
    rbm_close(client);
    server_finish(&server);
    check_true("sim_sleep.ended", server.ended, "server log complete");
}

int main(int argc, char **argv)
{
    check_options(argc, argv);
    setvbuf(stdout, NULL, _IOLBF, 0);

    check_run("register_write", case_register_write);
    check_run("register_read", case_register_read);
    check_run("memory_read", case_memory_read);
    check_run("memory_write", case_memory_write);
    check_run("trace_read", case_trace_read);
    check_run("response_words", case_response_words);
    check_run("batch_mixed", case_batch_mixed);
    check_run("partial_send", case_batch_partial_send);
    check_run("read_counters", case_read_counters);
    check_run("backpressure", case_backpressure);
    check_run("memory_read_long", case_memory_read_long);
    check_run("memory_write_long", case_memory_write_long);
    check_run("access_value", case_access_value);
    check_run("access_error", case_access_error);
    check_run("timeout", case_timeout_recovery);
    check_run("late_in_time", case_late_in_time);
    check_run("frozen", case_frozen_clock);
    check_run("slow", case_slow_clock);
    check_run("lost_silent", case_lost_silent);
    check_run("lost_scratch", case_lost_wrong_scratch);
    check_run("resync", case_resync_explicit);
    check_run("sleep", case_sleep);
    check_run("busy", case_busy);
    check_run("dev_lock", case_dev_lock);
    check_run("sim_refused", case_sim_refused);
    check_run("sim_time", case_sim_time);
    check_run("sim_pieces", case_sim_pieces);
    check_run("sim_sleep", case_sim_sleep);
    return check_finish();
}

/* Host consumer of rings 2 and 3 */
#include <errno.h>
#include <getopt.h>
#include <inttypes.h>
#include <poll.h>
#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

#include "consumer.h"
#include "rbm.h"

#define RETURN_RING          2u
#define RING_COUNT           2u
#define READ_ENTRIES_MAXIMUM 256u
#define CHECKS_PER_BATCH     16u
#define CLIENTS_MAXIMUM      8
#define RETRIES              4
#define READY_TIMEOUT_NS     200000000ull
#define FINAL_WAIT_NS        20000000ull

struct options {
    const char *bridge;
    const char *control;
    const char *log;
    unsigned completion_log2;
    unsigned return_log2;
    unsigned first_connection;
    unsigned last_connection;
    uint64_t check_every;
    int64_t return_delay_ns;
    int64_t duration_ns;
    int64_t idle_exit_ns;
    int64_t poll_ns;
    int64_t progress_ns;
};

enum check_state {
    CHECK_NONE = 0,
    CHECK_WAITING,
    CHECK_QUEUED,
    CHECK_DONE
};

/* a handle held for its return, with what the log needs */
struct held {
    struct consumer_entry entry;
    unsigned ring;
    unsigned index;
    int64_t due_ns;
    enum check_state check;
    uint32_t words[(CONSUMER_PAYLOAD_MAX + 3) / 4];
};

struct ring {
    unsigned number;
    unsigned consumer;
    unsigned producer;
    unsigned written_consumer;
    uint32_t producer_read;
    uint32_t status_read;
    unsigned entries_asked;
    uint32_t words[2 * READ_ENTRIES_MAXIMUM];
};

struct totals {
    uint64_t completions;
    uint64_t by_ring[RING_COUNT];
    uint64_t by_status[8];
    uint64_t returns_written;
    uint64_t returns_rewritten;
    uint64_t rejected;
    uint64_t faults[FAULT_COUNT];
    uint64_t payloads_checked;
    uint64_t payloads_bad;
    uint64_t payloads_skipped;
    uint64_t core_resets;
    uint64_t handles_dropped;
    uint64_t control_batches;
    uint64_t control_refusals;
    uint64_t batches;
    uint64_t batch_timeouts;
};

struct consumer {
    struct options options;
    struct rbm *bridge;
    struct ring rings[RING_COUNT];
    struct consumer_book book;

    /* held handles in the order they came, by absolute position */
    struct held *held;
    uint64_t held_head;
    uint64_t held_tail;
    uint64_t returnable_seen;

    /* return ring as written, kept for a rewrite after a resync */
    uint32_t shadow[1u << 15];
    unsigned return_producer;
    unsigned return_consumer;

    uint32_t core_resets;
    uint64_t resyncs_seen;
    uint64_t recoveries;
    int64_t recovered_ns;
    int64_t start_ns;
    FILE *log;
    struct totals totals;
    int failed;
};

static volatile sig_atomic_t stop_requested;

static void on_stop(int signal_number)
{
    (void)signal_number;
    stop_requested = 1;
}

static void usage(FILE *stream)
{
    fprintf(stream,
            "usage: rbm-consume --bridge sim:PATH|dev:PATH [options]\n"
            "  --completion-log2 N    size of completion rings 2 and 3, 8-16 (12)\n"
            "  --return-log2 N        size of return ring 2, 8-15 (12)\n"
            "  --connections A-B      connections that may appear (0-4095)\n"
            "  --return-delay-us US   hold every handle this long (20)\n"
            "  --check-payload N      check the payload of every Nth buffer (0, none)\n"
            "  --duration MS          stop after MS of transport time (0, no limit)\n"
            "  --idle-exit MS         stop after MS without a completion (0, never)\n"
            "  --poll-us US           pause between empty polls (5)\n"
            "  --control PATH         serve rbmctl --via on this socket\n"
            "  --log FILE             one line per completion entry\n"
            "  --progress MS          progress line every MS (1)\n");
}

static int parse_number(const char *text, unsigned long long maximum, unsigned long long *value)
{
    char *end;

    errno = 0;
    *value = strtoull(text, &end, 0);
    return errno == 0 && end != text && *end == '\0' && *value <= maximum && text[0] != '-' ? 0
                                                                                            : -1;
}

static int parse_time(const char *text, double scale, int64_t *value)
{
    char *end;
    double number;

    errno = 0;
    number = strtod(text, &end);
    if (errno != 0 || end == text || *end != '\0' || number < 0)
        return -1;
    *value = (int64_t)(number * scale);
    return 0;
}

static int parse_options(int argc, char **argv, struct options *options)
{
    static const struct option long_options[] = {
        {"bridge", required_argument, NULL, 'b'},
        {"completion-log2", required_argument, NULL, 'c'},
        {"return-log2", required_argument, NULL, 'r'},
        {"connections", required_argument, NULL, 'n'},
        {"return-delay-us", required_argument, NULL, 'd'},
        {"check-payload", required_argument, NULL, 'p'},
        {"duration", required_argument, NULL, 't'},
        {"idle-exit", required_argument, NULL, 'i'},
        {"poll-us", required_argument, NULL, 'u'},
        {"control", required_argument, NULL, 'C'},
        {"log", required_argument, NULL, 'L'},
        {"progress", required_argument, NULL, 'P'},
        {"help", no_argument, NULL, 'h'},
        {NULL, 0, NULL, 0}};
    unsigned long long number;
    unsigned long long last;
    int option;
    int which = 0;

    /* defaults */
    memset(options, 0, sizeof *options);
    options->completion_log2 = 12;
    options->return_log2 = 12;
    options->last_connection = CONSUMER_CONNECTIONS - 1;
    options->return_delay_ns = 20000;
    options->poll_ns = 5000;
    options->progress_ns = 1000000;

    while ((option = getopt_long(argc, argv, "", long_options, &which)) != -1) {
        switch (option) {
        case 'b':
            options->bridge = optarg;
            break;
        case 'c':
            if (parse_number(optarg, 16, &number) != 0 || number < 8)
                goto bad;
            options->completion_log2 = (unsigned)number;
            break;
        case 'r':
            if (parse_number(optarg, 15, &number) != 0 || number < 8)
                goto bad;
            options->return_log2 = (unsigned)number;
            break;
        case 'n': {
            char first[16];
            const char *dash = strchr(optarg, '-');

            if (dash == NULL || (size_t)(dash - optarg) >= sizeof first)
                goto bad;
            memcpy(first, optarg, (size_t)(dash - optarg));
            first[dash - optarg] = '\0';
            if (parse_number(first, CONSUMER_CONNECTIONS - 1, &number) != 0 ||
                parse_number(dash + 1, CONSUMER_CONNECTIONS - 1, &last) != 0 || number > last)
                goto bad;
            options->first_connection = (unsigned)number;
            options->last_connection = (unsigned)last;
            break;
        }
        case 'd':
            if (parse_time(optarg, 1e3, &options->return_delay_ns) != 0)
                goto bad;
            break;
        case 'p':
            if (parse_number(optarg, UINT32_MAX, &number) != 0)
                goto bad;
            options->check_every = number;
            break;
        case 't':
            if (parse_time(optarg, 1e6, &options->duration_ns) != 0)
                goto bad;
            break;
        case 'i':
            if (parse_time(optarg, 1e6, &options->idle_exit_ns) != 0)
                goto bad;
            break;
        case 'u':
            if (parse_time(optarg, 1e3, &options->poll_ns) != 0)
                goto bad;
            break;
        case 'C':
            options->control = optarg;
            break;
        case 'L':
            options->log = optarg;
            break;
        case 'P':
            if (parse_time(optarg, 1e6, &options->progress_ns) != 0 || options->progress_ns == 0)
                goto bad;
            break;
        case 'h':
            usage(stdout);
            exit(0);
        default:
            usage(stderr);
            return -1;
        }
    }
    if (optind != argc || options->bridge == NULL) {
        usage(stderr);
        return -1;
    }
    return 0;

bad:
    fprintf(stderr, "rbm-consume: bad value '%s' for --%s\n", optarg, long_options[which].name);
    return -1;
}

static int64_t now(struct consumer *consumer)
{
    return (int64_t)rbm_now(consumer->bridge);
}

static uint64_t library_resyncs(struct consumer *consumer)
{
    struct rbm_statistics statistics;

    rbm_get_statistics(consumer->bridge, &statistics);
    return statistics.resyncs;
}

static void report_error(struct consumer *consumer, const char *what, int result)
{
    fprintf(stderr, "rbm-consume: %s failed: %s (%s)\n", what, rbm_result_name(result),
            rbm_error_text(consumer->bridge));
}

/* Log */

static void log_entry(struct consumer *consumer, unsigned ring, unsigned index,
                      const struct consumer_entry *entry, const char *verdict,
                      const struct payload_fields *fields)
{
    if (consumer->log == NULL)
        return;
    fprintf(consumer->log, "%u %u 0x%08" PRIx32 " %u %u %u %u %u %s", ring, index, entry->handle,
            entry->connection, entry->length, entry->first, entry->last, entry->status, verdict);
    if (fields != NULL)
        fprintf(consumer->log, " %u %u %u %u\n", fields->connection, fields->message,
                fields->segment, fields->sequence);
    else
        fprintf(consumer->log, " - - - -\n");
}

/* Held handles */

static size_t held_capacity(void)
{
    return CONSUMER_BUFFERS;
}

static struct held *held_at(struct consumer *consumer, uint64_t position)
{
    return &consumer->held[position % held_capacity()];
}

/* drop every handle and index, as the device has forgotten them */
static void forget_everything(struct consumer *consumer)
{
    for (uint64_t position = consumer->held_head; position < consumer->held_tail; position++) {
        struct held *held = held_at(consumer, position);

        if (held->check != CHECK_NONE && held->check != CHECK_DONE)
            log_entry(consumer, held->ring, held->index, &held->entry, "dropped_unchecked", NULL);
        consumer->totals.handles_dropped++;
    }
    consumer->held_head = consumer->held_tail = 0;
    consumer_book_reset(&consumer->book);

    for (unsigned r = 0; r < RING_COUNT; r++) {
        consumer->rings[r].consumer = 0;
        consumer->rings[r].producer = 0;
        consumer->rings[r].written_consumer = 0;
    }
    consumer->return_producer = 0;
    consumer->return_consumer = 0;
}

/* Ring setup */

static int retry(struct consumer *consumer, const char *what, int result)
{
    if (result != RBM_ERROR_TIMEOUT)
        return result;
    fprintf(stderr, "rbm-consume: %s timed out, the library resynchronized\n", what);
    consumer->totals.batch_timeouts++;
    return result;
}

static int wait_ready(struct consumer *consumer)
{
    int64_t give_up = now(consumer) + (int64_t)READY_TIMEOUT_NS;
    struct rbm_status status;
    int result;

    for (;;) {
        result = retry(consumer, "status read", rbm_read_status(consumer->bridge, &status));
        if (result == RBM_OK && status.id != RBM_ID_VALUE) {
            fprintf(stderr, "rbm-consume: ID reads 0x%08" PRIx32 "\n", status.id);
            return RBM_ERROR_PROTOCOL;
        }
        if (result == RBM_OK && status.ready)
            return RBM_OK;
        if (result != RBM_OK && result != RBM_ERROR_TIMEOUT)
            return result;
        if (now(consumer) > give_up) {
            fprintf(stderr, "rbm-consume: the block did not become ready\n");
            return RBM_ERROR_BUSY;
        }
        rbm_sleep(consumer->bridge, 100000);
    }
}

static int setup_rings(struct consumer *consumer)
{
    int result = RBM_ERROR_TIMEOUT;

    /* A core reset leaves the parser discarding for a while, so a step that times out is
       tried again from the start. */
    for (int attempt = 0; attempt < RETRIES && result == RBM_ERROR_TIMEOUT; attempt++) {
        result = wait_ready(consumer);
        for (unsigned r = 0; r < RING_COUNT && result == RBM_OK; r++)
            result = retry(consumer, "completion ring setup",
                           rbm_cq_setup(consumer->bridge, consumer->rings[r].number,
                                        consumer->options.completion_log2));
        if (result == RBM_OK)
            result = retry(consumer, "return ring setup",
                           rbm_rr_setup(consumer->bridge, RETURN_RING,
                                        consumer->options.return_log2));
    }
    if (result != RBM_OK) {
        report_error(consumer, "ring setup", result);
        return result;
    }
    consumer->resyncs_seen = library_resyncs(consumer);
    fprintf(stderr, "rbm-consume: rings 2 and 3 (%u entries) and return ring 2 (%u) ready\n",
            1u << consumer->options.completion_log2, 1u << consumer->options.return_log2);
    return RBM_OK;
}

static int read_core_resets(struct consumer *consumer, uint32_t *count)
{
    struct rbm_batch *batch = rbm_batch_new(consumer->bridge);
    int result;

    if (batch == NULL)
        return RBM_ERROR_SYSTEM;
    rbm_queue_read(batch, RBM_REG_BRIDGE_CORE_RESETS, count);
    result = rbm_run(batch);
    rbm_batch_free(batch);
    return result;
}

/* start again from zero after a core reset */
static int restart_after_reset(struct consumer *consumer, uint32_t count)
{
    uint64_t held = consumer->held_tail - consumer->held_head;
    int result;

    fprintf(stderr, "rbm-consume: core reset seen (count %" PRIu32 "), %" PRIu64
            " handles dropped\n", count, held);
    consumer->totals.core_resets += (uint32_t)(count - consumer->core_resets);
    consumer->core_resets = count;
    forget_everything(consumer);
    if (consumer->log != NULL) {
        fprintf(consumer->log, "# core reset at %" PRId64 " ns\n",
                now(consumer) - consumer->start_ns);
        fflush(consumer->log);
    }
    result = setup_rings(consumer);
    if (result != RBM_OK)
        return result;

    /* a second reset during the setup would go unseen */
    result = read_core_resets(consumer, &count);
    if (result == RBM_OK && count != consumer->core_resets)
        return restart_after_reset(consumer, count);
    return result;
}

/* Recovery after a resync */

static int rewrite_returns(struct consumer *consumer)
{
    const unsigned log2 = consumer->options.return_log2;
    struct rbm_batch *batch;
    uint32_t count;
    uint32_t device_producer;
    unsigned missing;
    int result;

    batch = rbm_batch_new(consumer->bridge);
    if (batch == NULL)
        return RBM_ERROR_SYSTEM;
    rbm_queue_read(batch, RBM_REG_BRIDGE_CORE_RESETS, &count);
    rbm_queue_read(batch, RBM_RR_PRODUCER(RETURN_RING), &device_producer);
    result = rbm_run(batch);
    if (result != RBM_OK) {
        rbm_batch_free(batch);
        return result;
    }
    if (count != consumer->core_resets) {
        rbm_batch_free(batch);
        return restart_after_reset(consumer, count);
    }

    /* the doorbell may not have gone, or the entries may have been cut */
    device_producer &= ring_index_mask(log2);
    missing = ring_used(consumer->return_producer, device_producer, log2);
    if (missing > (1u << log2)) {
        fprintf(stderr, "rbm-consume: RR2_PRODUCER reads %" PRIu32 ", ahead of %u\n",
                device_producer, consumer->return_producer);
        rbm_batch_free(batch);
        return RBM_ERROR_PROTOCOL;
    }
    fprintf(stderr, "rbm-consume: after a resync RR2_PRODUCER is %" PRIu32
            ", %u returns written again\n", device_producer, missing);
    for (unsigned done = 0; done < missing;) {
        unsigned index = ring_advance(device_producer, done, log2);
        unsigned run = ring_run(index, missing - done, log2);

        rbm_queue_memory_write(batch, return_address(RETURN_RING, index, log2),
                               &consumer->shadow[ring_slot(index, log2)], run);
        done += run;
    }
    rbm_queue_write(batch, RBM_RR_PRODUCER(RETURN_RING), consumer->return_producer);

    /* the consumer indexes may be lost as well */
    for (unsigned r = 0; r < RING_COUNT; r++)
        rbm_queue_write(batch, RBM_CQ_CONSUMER(consumer->rings[r].number),
                        consumer->rings[r].consumer);
    result = rbm_run(batch);
    rbm_batch_free(batch);
    if (result == RBM_OK)
        consumer->totals.returns_rewritten += missing;
    return result;
}

static int recover(struct consumer *consumer)
{
    int result = RBM_ERROR_TIMEOUT;

    for (int attempt = 0; attempt < RETRIES && result == RBM_ERROR_TIMEOUT; attempt++) {
        consumer->resyncs_seen = library_resyncs(consumer);
        result = retry(consumer, "return rewrite", rewrite_returns(consumer));
    }
    if (result != RBM_OK) {
        report_error(consumer, "recovery", result);
        return result;
    }
    consumer->recoveries++;
    consumer->recovered_ns = now(consumer);
    return RBM_OK;
}

/* Entries */

static void take_entry(struct consumer *consumer, unsigned r, unsigned index,
                       const uint32_t *words, int64_t taken_ns)
{
    struct ring *ring = &consumer->rings[r];
    struct consumer_entry entry;
    enum consumer_fault fault;
    struct held *held;
    int taken;

    consumer_decode(words[0], words[1], &entry);
    consumer->totals.completions++;
    consumer->totals.by_ring[r]++;
    consumer->totals.by_status[entry.status]++;

    fault = consumer_check(&consumer->book, &entry, index, consumer->options.completion_log2,
                           &taken);
    if (fault != FAULT_NONE) {
        consumer->totals.rejected++;
        consumer->totals.faults[fault]++;
        fprintf(stderr, "rbm-consume: ring %u entry %u (0x%08" PRIx32 " 0x%08" PRIx32
                ") rejected: %s\n", ring->number, index, words[0], words[1],
                consumer_fault_name(fault));
    }
    if (!taken) {
        log_entry(consumer, ring->number, index, &entry,
                  fault == FAULT_NONE ? "ok" : consumer_fault_name(fault), NULL);
        return;
    }

    /* hold it, and choose it for a payload check */
    held = held_at(consumer, consumer->held_tail++);
    held->entry = entry;
    held->ring = ring->number;
    held->index = index;
    held->due_ns = taken_ns + consumer->options.return_delay_ns;
    held->check = CHECK_NONE;
    if (entry.status == STATUS_OK && fault == FAULT_NONE) {
        consumer->returnable_seen++;
        if (consumer->options.check_every != 0 &&
            consumer->returnable_seen % consumer->options.check_every == 0)
            held->check = CHECK_WAITING;
    }
    if (held->check == CHECK_NONE)
        log_entry(consumer, ring->number, index, &entry,
                  fault == FAULT_NONE ? "ok" : consumer_fault_name(fault), NULL);
}

static void take_payload(struct consumer *consumer, struct held *held)
{
    struct payload_fields fields;
    long bad = payload_check(&held->entry, held->words, &fields);

    held->check = CHECK_DONE;
    consumer->totals.payloads_checked++;
    if (bad >= 0) {
        consumer->totals.payloads_bad++;
        fprintf(stderr, "rbm-consume: payload of handle 0x%08" PRIx32 " (connection %u, length "
                "%u) is wrong at byte %ld\n", held->entry.handle, held->entry.connection,
                held->entry.length, bad);
        log_entry(consumer, held->ring, held->index, &held->entry, "payload_bad", &fields);
    } else {
        log_entry(consumer, held->ring, held->index, &held->entry, "ok", &fields);
    }
}

/* One poll batch */

struct round {
    unsigned returns;
    unsigned return_target;
    uint64_t returned_up_to;
    uint32_t core_resets;
    uint32_t return_consumer;
    uint64_t checks[CHECKS_PER_BATCH];
    unsigned check_count;
};

static void queue_checks(struct consumer *consumer, struct rbm_batch *batch, struct round *round)
{
    for (uint64_t position = consumer->held_head;
         position < consumer->held_tail && round->check_count < CHECKS_PER_BATCH; position++) {
        struct held *held = held_at(consumer, position);

        if (held->check != CHECK_WAITING)
            continue;
        if (held->entry.length > 0)
            rbm_queue_memory_read(batch, buffer_address(held->entry.handle), held->words,
                                  (held->entry.length + 3) / 4);
        held->check = CHECK_QUEUED;
        round->checks[round->check_count++] = position;
    }
}

static void queue_returns(struct consumer *consumer, struct rbm_batch *batch, struct round *round,
                          int64_t now_ns, int everything)
{
    const unsigned log2 = consumer->options.return_log2;
    unsigned space = (1u << log2) -
                     ring_used(consumer->return_producer, consumer->return_consumer, log2);
    unsigned first = consumer->return_producer;
    uint64_t position = consumer->held_head;

    /* take due handles in order, up to the first one still held or under check */
    while (position < consumer->held_tail && round->returns < space) {
        struct held *held = held_at(consumer, position);

        if (held->check == CHECK_WAITING || held->check == CHECK_QUEUED)
            break;
        if (!everything && held->due_ns > now_ns)
            break;
        consumer->shadow[ring_slot(ring_advance(first, round->returns, log2), log2)] =
            held->entry.handle;
        round->returns++;
        position++;
    }
    round->returned_up_to = position;
    round->return_target = ring_advance(first, round->returns, log2);
    if (round->returns == 0)
        return;

    /* write the entries, then ring the doorbell */
    for (unsigned done = 0; done < round->returns;) {
        unsigned index = ring_advance(first, done, log2);
        unsigned run = ring_run(index, round->returns - done, log2);

        rbm_queue_memory_write(batch, return_address(RETURN_RING, index, log2),
                               &consumer->shadow[ring_slot(index, log2)], run);
        done += run;
    }
    rbm_queue_write(batch, RBM_RR_PRODUCER(RETURN_RING), round->return_target);
}

static void commit_returns(struct consumer *consumer, const struct round *round)
{
    for (uint64_t position = consumer->held_head; position < round->returned_up_to; position++) {
        struct held *held = held_at(consumer, position);

        if (consumer_release(&consumer->book, held->entry.handle) != 0) {
            fprintf(stderr, "rbm-consume: handle 0x%08" PRIx32 " returned but not held\n",
                    held->entry.handle);
            consumer->failed = 1;
        }
    }
    consumer->totals.returns_written += round->returns;
    consumer->held_head = round->returned_up_to;
    consumer->return_producer = round->return_target;
}

static void queue_entry_reads(struct consumer *consumer, struct rbm_batch *batch)
{
    const unsigned log2 = consumer->options.completion_log2;

    for (unsigned r = 0; r < RING_COUNT; r++) {
        struct ring *ring = &consumer->rings[r];
        unsigned count = ring_used(ring->producer, ring->consumer, log2);
        unsigned room = (unsigned)(held_capacity() - (consumer->held_tail - consumer->held_head));

        if (count > READ_ENTRIES_MAXIMUM)
            count = READ_ENTRIES_MAXIMUM;
        if (count > room)
            count = room;
        ring->entries_asked = count;
        for (unsigned done = 0; done < count;) {
            unsigned index = ring_advance(ring->consumer, done, log2);
            unsigned run = ring_run(index, count - done, log2);

            rbm_queue_memory_read(batch, completion_address(ring->number, index, log2),
                                  &ring->words[2 * done], 2 * run);
            done += run;
        }
    }
}

/* returns the number of entries and returns handled, or an rbm_result */
static long poll_once(struct consumer *consumer, int final)
{
    const unsigned log2 = consumer->options.completion_log2;
    struct rbm_batch *batch = rbm_batch_new(consumer->bridge);
    struct round round;
    int64_t now_ns = now(consumer);
    long handled = 0;
    int result;

    if (batch == NULL)
        return RBM_ERROR_SYSTEM;
    memset(&round, 0, sizeof round);

    /* payload reads go ahead of the returns that may give their buffers back */
    queue_checks(consumer, batch, &round);
    queue_returns(consumer, batch, &round, now_ns, final);

    /* move the consumer indexes over what the last batch took */
    for (unsigned r = 0; r < RING_COUNT; r++) {
        struct ring *ring = &consumer->rings[r];

        if (ring->consumer != ring->written_consumer)
            rbm_queue_write(batch, RBM_CQ_CONSUMER(ring->number), ring->consumer);
    }

    /* new entries, then the indexes and the reset count */
    if (!final)
        queue_entry_reads(consumer, batch);
    for (unsigned r = 0; r < RING_COUNT; r++) {
        rbm_queue_read(batch, RBM_CQ_PRODUCER(consumer->rings[r].number),
                       &consumer->rings[r].producer_read);
        rbm_queue_read(batch, RBM_CQ_STATUS(consumer->rings[r].number),
                       &consumer->rings[r].status_read);
    }
    rbm_queue_read(batch, RBM_RR_CONSUMER(RETURN_RING), &round.return_consumer);
    rbm_queue_read(batch, RBM_REG_BRIDGE_CORE_RESETS, &round.core_resets);

    result = rbm_run(batch);
    rbm_batch_free(batch);
    consumer->totals.batches++;

    /* A lost batch may have run in part. The returns count as written, and recovery writes
       them again from the device's producer index; the rest is asked for again. */
    if (result != RBM_OK) {
        for (unsigned i = 0; i < round.check_count; i++)
            held_at(consumer, round.checks[i])->check = CHECK_WAITING;
        if (result != RBM_ERROR_TIMEOUT) {
            report_error(consumer, "poll batch", result);
            return result;
        }
        fprintf(stderr, "rbm-consume: poll batch timed out, the library resynchronized\n");
        consumer->totals.batch_timeouts++;
        commit_returns(consumer, &round);
        for (unsigned r = 0; r < RING_COUNT; r++)
            consumer->rings[r].written_consumer = ~0u;
        result = recover(consumer);
        return result == RBM_OK ? 1 : result;
    }

    /* a core reset voids everything read in this batch */
    if (round.core_resets != consumer->core_resets) {
        result = restart_after_reset(consumer, round.core_resets);
        return result == RBM_OK ? 1 : result;
    }

    commit_returns(consumer, &round);
    handled += round.returns;
    consumer->return_consumer = round.return_consumer & ring_index_mask(consumer->options.return_log2);
    for (unsigned r = 0; r < RING_COUNT; r++)
        consumer->rings[r].written_consumer = consumer->rings[r].consumer;

    /* payloads */
    for (unsigned i = 0; i < round.check_count; i++)
        take_payload(consumer, held_at(consumer, round.checks[i]));

    /* entries */
    now_ns = now(consumer);
    for (unsigned r = 0; r < RING_COUNT; r++) {
        struct ring *ring = &consumer->rings[r];
        unsigned asked = final ? 0 : ring->entries_asked;

        for (unsigned i = 0; i < asked; i++)
            take_entry(consumer, r, ring_advance(ring->consumer, i, log2), &ring->words[2 * i],
                       now_ns);
        ring->consumer = ring_advance(ring->consumer, asked, log2);
        handled += asked;

        if (!(ring->status_read & 1)) {
            fprintf(stderr, "rbm-consume: ring %u is no longer ready\n", ring->number);
            return RBM_ERROR_PROTOCOL;
        }
        if ((ring->producer_read & ~ring_index_mask(log2)) != 0 ||
            ring_used(ring->producer_read, ring->consumer, log2) > (1u << log2)) {
            fprintf(stderr, "rbm-consume: CQ%u_PRODUCER reads %" PRIu32 " with the consumer at "
                    "%u\n", ring->number, ring->producer_read, ring->consumer);
            return RBM_ERROR_PROTOCOL;
        }
        ring->producer = ring->producer_read;
    }
    return handled;
}

/* Control socket */

struct control {
    int listener;
    int clients[CLIENTS_MAXIMUM];
    int count;
};

static int serve_control(struct consumer *consumer, struct control *control)
{
    struct pollfd fds[1 + CLIENTS_MAXIMUM];
    int ready;

    if (control->listener < 0)
        return RBM_OK;
    fds[0].fd = control->listener;
    fds[0].events = POLLIN;
    for (int i = 0; i < control->count; i++) {
        fds[1 + i].fd = control->clients[i];
        fds[1 + i].events = POLLIN;
    }
    ready = poll(fds, (nfds_t)(1 + control->count), 0);
    if (ready <= 0)
        return RBM_OK;

    /* run each waiting batch between two of our own */
    for (int i = control->count - 1; i >= 0; i--) {
        uint64_t resyncs;
        int result;

        if (!(fds[1 + i].revents & (POLLIN | POLLHUP | POLLERR)))
            continue;

        /* The library resynchronizes at once after a batch that pulses the usb reset, and
           the main loop then rewrites the returns as after any resync. */
        resyncs = library_resyncs(consumer);
        result = rbm_control_serve(consumer->bridge, control->clients[i]);
        if (library_resyncs(consumer) != resyncs)
            fprintf(stderr, "rbm-consume: resynchronized during a control batch\n");
        if (result == RBM_OK) {
            consumer->totals.control_batches++;
            continue;
        }
        if (result == RBM_ERROR_LOST) {
            report_error(consumer, "control batch", result);
            return result;
        }

        /* the client was told why, and may send the next batch */
        if (result != RBM_ERROR_CLOSED && result != RBM_ERROR_SYSTEM) {
            consumer->totals.control_refusals++;
            continue;
        }
        close(control->clients[i]);
        control->clients[i] = control->clients[--control->count];
    }

    /* take new clients */
    if (fds[0].revents & POLLIN) {
        int client = accept(control->listener, NULL, NULL);

        if (client >= 0 && control->count < CLIENTS_MAXIMUM)
            control->clients[control->count++] = client;
        else if (client >= 0)
            close(client);
    }
    return RBM_OK;
}

/* Report */

/* name the time of the last completion and what the rings last showed */
static void report_idle(struct consumer *consumer, int64_t last_completion_ns)
{
    fprintf(stderr, "rbm-consume: idle since %.3f ms",
            (double)(last_completion_ns - consumer->start_ns) / 1e6);
    if (consumer->recoveries != 0)
        fprintf(stderr, ", last resync recovered at %.3f ms",
                (double)(consumer->recovered_ns - consumer->start_ns) / 1e6);
    for (unsigned r = 0; r < RING_COUNT; r++) {
        const struct ring *ring = &consumer->rings[r];

        fprintf(stderr, ", ring %u read to %u of %u%s", ring->number, ring->consumer,
                ring->producer, ring->status_read & 2 ? " (full)" : "");
    }
    fputc('\n', stderr);
}

static void print_report(struct consumer *consumer, int64_t elapsed_ns)
{
    static const char *const status_names[4] = {"ok", "aborted", "port_down", "frame_lost"};
    const struct totals *totals = &consumer->totals;

    printf("bridge = %s\n", consumer->options.bridge);
    printf("transport_time_ns = %" PRId64 "\n", elapsed_ns);
    printf("completions = %" PRIu64 "\n", totals->completions);
    for (unsigned r = 0; r < RING_COUNT; r++)
        printf("completions_ring%u = %" PRIu64 "\n", consumer->rings[r].number, totals->by_ring[r]);
    for (unsigned s = 0; s < 4; s++)
        printf("completions_%s = %" PRIu64 "\n", status_names[s], totals->by_status[s]);
    printf("completions_bad_status = %" PRIu64 "\n", totals->by_status[4] + totals->by_status[5] +
                                                          totals->by_status[6] +
                                                          totals->by_status[7]);
    printf("returns_written = %" PRIu64 "\n", totals->returns_written);
    printf("returns_rewritten = %" PRIu64 "\n", totals->returns_rewritten);
    printf("handles_held = %" PRIu64 "\n", consumer->held_tail - consumer->held_head);
    printf("handles_dropped_by_reset = %" PRIu64 "\n", totals->handles_dropped);
    printf("rejected = %" PRIu64 "\n", totals->rejected);
    for (unsigned f = 1; f < FAULT_COUNT; f++)
        printf("rejected_%s = %" PRIu64 "\n", consumer_fault_name((enum consumer_fault)f),
               totals->faults[f]);
    printf("payloads_checked = %" PRIu64 "\n", totals->payloads_checked);
    printf("payloads_bad = %" PRIu64 "\n", totals->payloads_bad);
    printf("core_resets = %" PRIu64 "\n", totals->core_resets);
    printf("resyncs = %" PRIu64 "\n", library_resyncs(consumer));
    printf("batch_timeouts = %" PRIu64 "\n", totals->batch_timeouts);
    printf("poll_batches = %" PRIu64 "\n", totals->batches);
    printf("control_batches = %" PRIu64 "\n", totals->control_batches);
    printf("control_refusals = %" PRIu64 "\n", totals->control_refusals);
    printf("ring2_consumer = %u\n", consumer->rings[0].consumer);
    printf("ring3_consumer = %u\n", consumer->rings[1].consumer);
    printf("return_producer = %u\n", consumer->return_producer);
    printf("return_consumer = %u\n", consumer->return_consumer);
    printf("result = %s\n", consumer->failed ? "fail" : "pass");
}

int main(int argc, char **argv)
{
    static struct consumer consumer;
    struct control control = {.listener = -1};
    struct sigaction action;
    int64_t progress_ns;
    int64_t last_completion_ns = -1;
    const char *stop_reason = "signal";
    int result;

    if (parse_options(argc, argv, &consumer.options) != 0)
        return 2;
    consumer.rings[0].number = 2;
    consumer.rings[1].number = 3;
    consumer_book_init(&consumer.book, consumer.options.first_connection,
                       consumer.options.last_connection);
    consumer.held = calloc(held_capacity(), sizeof *consumer.held);
    if (consumer.held == NULL) {
        fprintf(stderr, "rbm-consume: out of memory\n");
        return 1;
    }

    /* open the bridge, the log and the control socket */
    consumer.bridge = rbm_open(consumer.options.bridge);
    if (consumer.bridge == NULL) {
        fprintf(stderr, "rbm-consume: cannot open %s: %s\n", consumer.options.bridge,
                rbm_open_error());
        return 1;
    }
    if (consumer.options.log != NULL) {
        consumer.log = fopen(consumer.options.log, "w");
        if (consumer.log == NULL) {
            fprintf(stderr, "rbm-consume: cannot write %s: %s\n", consumer.options.log,
                    strerror(errno));
            rbm_close(consumer.bridge);
            return 1;
        }
        fprintf(consumer.log, "# ring index handle connection length first last status check "
                              "payload_connection payload_message payload_segment "
                              "payload_sequence\n");
    }
    if (consumer.options.control != NULL) {
        control.listener = rbm_control_listen(consumer.options.control);
        if (control.listener < 0) {
            fprintf(stderr, "rbm-consume: cannot listen on %s: %s\n", consumer.options.control,
                    rbm_result_name(control.listener));
            rbm_close(consumer.bridge);
            return 1;
        }
    }

    /* take signals */
    memset(&action, 0, sizeof action);
    sigemptyset(&action.sa_mask);
    action.sa_flags = SA_RESTART;
    action.sa_handler = on_stop;
    sigaction(SIGINT, &action, NULL);
    sigaction(SIGTERM, &action, NULL);
    signal(SIGPIPE, SIG_IGN);

    /* set up the rings */
    result = read_core_resets(&consumer, &consumer.core_resets);
    if (result == RBM_ERROR_TIMEOUT)
        result = read_core_resets(&consumer, &consumer.core_resets);
    if (result != RBM_OK) {
        report_error(&consumer, "first read", result);
        consumer.failed = 1;
        goto finish;
    }
    result = setup_rings(&consumer);
    if (result != RBM_OK) {
        consumer.failed = 1;
        goto finish;
    }
    consumer.start_ns = now(&consumer);
    progress_ns = consumer.start_ns + consumer.options.progress_ns;

    /* poll until told to stop */
    for (;;) {
        int64_t now_ns;
        long handled;
        uint64_t before = consumer.totals.completions;
        uint64_t resets_before = consumer.totals.core_resets;
        uint64_t recoveries_before = consumer.recoveries;

        if (stop_requested)
            break;
        handled = poll_once(&consumer, 0);
        if (handled < 0) {
            consumer.failed = 1;
            break;
        }
        result = serve_control(&consumer, &control);
        if (result != RBM_OK) {
            consumer.failed = 1;
            break;
        }

        /* a resync by anyone calls for a rewrite of the returns */
        if (library_resyncs(&consumer) != consumer.resyncs_seen) {
            result = recover(&consumer);
            if (result != RBM_OK) {
                consumer.failed = 1;
                break;
            }
        }

        /* Idle time counts from the next completion after a core reset, and from the end
           of the recovery after any resync, because a resync takes 12 ms of transport
           time without a poll. A poll batch that timed out has recovered already, so
           only the recovery count shows its resync. */
        now_ns = now(&consumer);
        if (consumer.totals.core_resets != resets_before)
            last_completion_ns = -1;
        else if (consumer.totals.completions != before ||
                 (consumer.recoveries != recoveries_before && last_completion_ns >= 0))
            last_completion_ns = now_ns;
        if (now_ns >= progress_ns) {
            fprintf(stderr, "rbm-consume: %.3f ms, %" PRIu64 " completions, %" PRIu64
                    " returns, %" PRIu64 " held, %" PRIu64 " rejected\n",
                    (double)(now_ns - consumer.start_ns) / 1e6, consumer.totals.completions,
                    consumer.totals.returns_written, consumer.held_tail - consumer.held_head,
                    consumer.totals.rejected);
            progress_ns = now_ns + consumer.options.progress_ns;
        }
        if (consumer.options.duration_ns != 0 &&
            now_ns - consumer.start_ns >= consumer.options.duration_ns) {
            stop_reason = "duration";
            break;
        }
        if (consumer.options.idle_exit_ns != 0 && last_completion_ns >= 0 &&
            now_ns - last_completion_ns >= consumer.options.idle_exit_ns &&
            consumer.held_tail == consumer.held_head) {
            stop_reason = "idle";
            report_idle(&consumer, last_completion_ns);
            break;
        }
        if (handled == 0)
            rbm_sleep(consumer.bridge, (uint64_t)consumer.options.poll_ns);
    }

    /* give every held handle back and wait until the reclaim unit has read them */
    if (!consumer.failed) {
        int64_t give_up;

        fprintf(stderr, "rbm-consume: stopping (%s), returning %" PRIu64 " handles\n",
                stop_reason, consumer.held_tail - consumer.held_head);
        give_up = now(&consumer) + (int64_t)FINAL_WAIT_NS;
        while (consumer.held_tail != consumer.held_head ||
               consumer.return_consumer != consumer.return_producer) {
            if (poll_once(&consumer, 1) < 0 || now(&consumer) > give_up) {
                fprintf(stderr, "rbm-consume: %" PRIu64 " handles not returned, return ring "
                        "consumer %u of %u\n", consumer.held_tail - consumer.held_head,
                        consumer.return_consumer, consumer.return_producer);
                consumer.failed = 1;
                break;
            }
            if (consumer.return_consumer != consumer.return_producer)
                rbm_sleep(consumer.bridge, (uint64_t)consumer.options.poll_ns);
        }
    }
    if (consumer.totals.rejected != 0 || consumer.totals.payloads_bad != 0)
        consumer.failed = 1;
    print_report(&consumer, now(&consumer) - consumer.start_ns);
    goto close;

finish:
    print_report(&consumer, 0);

close:
    if (consumer.log != NULL && fclose(consumer.log) != 0) {
        fprintf(stderr, "rbm-consume: cannot write %s\n", consumer.options.log);
        consumer.failed = 1;
    }
    for (int i = 0; i < control.count; i++)
        close(control.clients[i]);
    if (control.listener >= 0) {
        close(control.listener);
        unlink(consumer.options.control);
    }
    rbm_close(consumer.bridge);
    free(consumer.held);
    return consumer.failed ? 1 : 0;
}

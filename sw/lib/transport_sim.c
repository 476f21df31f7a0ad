/* Simulator transports */
#include <stdlib.h>
#include <string.h>

#include "internal.h"

/* The simulator sends TIME each simulated microsecond, so a silent socket
   means a stopped simulator. */
#define SILENCE_LIMIT_NS  (60ull * 1000000000ull)
#define OUTPUT_LIMIT      (1u << 20)
#define WORDS_PER_MESSAGE 16384u

struct sim_context {
    struct transport_base base;
    struct rbm_stream stream;
    uint64_t wait_ps;           /* last WAIT sent */
    uint32_t *words;            /* words received, not yet taken */
    size_t words_start;
    size_t words_length;
    size_t words_capacity;
    uint8_t *frame;             /* one frame received, not yet taken */
    size_t frame_length;
    bool frame_held;
};

static uint64_t sim_now(void *context)
{
    struct sim_context *sim = context;

    return sim->stream.time_ps / 1000;
}

static void sim_close(void *context)
{
    struct sim_context *sim = context;

    stream_release(&sim->stream);
    free(sim->words);
    free(sim->frame);
    free(sim);
}

static int keep_words(struct sim_context *sim, const uint8_t *payload, uint32_t length)
{
    size_t count = length / 4;

    if (sim->words_start > 0 && sim->words_start == sim->words_length) {
        sim->words_start = 0;
        sim->words_length = 0;
    }
    if (sim->words_length + count > sim->words_capacity) {
        size_t capacity = sim->words_capacity ? sim->words_capacity : 4096;
        uint32_t *grown;
        while (capacity < sim->words_length + count)
            capacity *= 2;
        grown = realloc(sim->words, capacity * sizeof *grown);
        if (grown == NULL) {
            format_text(sim->base.text, "out of memory for received words");
            return RBM_ERROR_SYSTEM;
        }
        sim->words = grown;
        sim->words_capacity = capacity;
    }
    for (size_t i = 0; i < count; i++)
        sim->words[sim->words_length + i] = load_le32(payload + 4 * i);
    sim->words_length += count;
    return RBM_OK;
}

/* Take every whole message that is buffered */
static int sim_parse(struct sim_context *sim, bool port)
{
    struct rbm_socket_header header;
    const uint8_t *payload;
    int found;

    while (!(port && sim->frame_held) &&
           (found = stream_next(&sim->stream, &header, &payload)) != 0) {
        if (found < 0) {
            format_text(sim->base.text, "simulator message longer than the limit");
            return RBM_ERROR_PROTOCOL;
        }
        switch (header.kind) {
        case RBM_SOCKET_TIME:
            break;
        case RBM_SOCKET_WORDS:
            if (port || header.length % 4 != 0) {
                format_text(sim->base.text, "unexpected WORDS message of %u bytes", header.length);
                return RBM_ERROR_PROTOCOL;
            }
            if (keep_words(sim, payload, header.length) != RBM_OK)
                return RBM_ERROR_SYSTEM;
            break;
        case RBM_SOCKET_FRAME:
            if (!port || header.length > RBM_SOCKET_FRAME_MAX) {
                format_text(sim->base.text, "unexpected FRAME message of %u bytes", header.length);
                return RBM_ERROR_PROTOCOL;
            }
            memcpy(sim->frame, payload, header.length);
            sim->frame_length = header.length;
            sim->frame_held = true;
            break;
        case RBM_SOCKET_REFUSED:
            format_text(sim->base.text, "the simulator refused the connection: %.*s",
                        (int)(header.length < 400 ? header.length : 400), (const char *)payload);
            stream_consume(&sim->stream, &header);
            return RBM_ERROR_REFUSED;
        default:
            format_text(sim->base.text, "unknown message kind %u from the simulator", header.kind);
            return RBM_ERROR_PROTOCOL;
        }
        stream_consume(&sim->stream, &header);
    }
    return RBM_OK;
}

/* Wait for a message, asking for TIME at the deadline so that it is met
   exactly rather than on the next microsecond */
static int sim_wait(struct sim_context *sim, uint64_t deadline_ns, uint64_t *silent_since)
{
    uint64_t deadline_ps = deadline_ns * 1000;
    uint64_t before = sim->stream.time_ps;
    size_t input_before = sim->stream.input_length;
    int result;

    if (deadline_ps % RBM_SOCKET_TIME_STEP_PS != 0 && deadline_ps != sim->wait_ps &&
        deadline_ps > sim->stream.time_ps) {
        uint8_t payload[8];
        store_le64(payload, deadline_ps);
        result = stream_queue(&sim->stream, RBM_SOCKET_WAIT, payload, 8, 0, sim->base.text);
        if (result != RBM_OK)
            return result;
        sim->wait_ps = deadline_ps;
    }

    result = stream_wait(&sim->stream, 100, sim->base.text);
    if (result != RBM_OK)
        return result;
    if (sim->stream.input_length != input_before || sim->stream.time_ps != before) {
        *silent_since = monotonic_ns();
    } else if (sim->stream.closed) {
        format_text(sim->base.text, "the simulator closed the socket");
        return RBM_ERROR_CLOSED;
    } else if (monotonic_ns() - *silent_since > SILENCE_LIMIT_NS) {
        format_text(sim->base.text, "the simulator sent nothing for 60 s of wall time");
        return RBM_ERROR_CLOSED;
    }
    return RBM_OK;
}

/* A write that fails may follow a REFUSED still unread, whose reason is better */
static int sim_write_failure(struct sim_context *sim, int result)
{
    char text[RBM_TEXT_SIZE];

    memcpy(text, sim->base.text, sizeof text);
    stream_wait(&sim->stream, 0, NULL);
    if (sim_parse(sim, false) == RBM_ERROR_REFUSED)
        return RBM_ERROR_REFUSED;
    memcpy(sim->base.text, text, sizeof text);
    return result;
}

static long sim_send(void *context, const uint32_t *words, size_t count)
{
    struct sim_context *sim = context;
    uint8_t payload[4 * WORDS_PER_MESSAGE];
    int result;

    result = stream_flush(&sim->stream, sim->base.text);
    if (result != RBM_OK)
        return sim_write_failure(sim, result);
    if (stream_pending(&sim->stream) >= OUTPUT_LIMIT)
        return 0;

    if (count > WORDS_PER_MESSAGE)
        count = WORDS_PER_MESSAGE;
    for (size_t i = 0; i < count; i++)
        store_le32(payload + 4 * i, words[i]);
    result = stream_queue(&sim->stream, RBM_SOCKET_WORDS, payload, (uint32_t)(4 * count), 0,
                          sim->base.text);
    if (result == RBM_OK)
        result = stream_flush(&sim->stream, sim->base.text);
    if (result != RBM_OK)
        return sim_write_failure(sim, result);
    return (long)count;
}

/* Wait for more input until the deadline. Past it, take once more what the
   socket already holds, then return 1 for nothing more. */
static int sim_wait_more(struct sim_context *sim, uint64_t deadline_ns, bool *looked,
                         uint64_t *silent_since)
{
    if (sim_now(sim) < deadline_ns)
        return sim_wait(sim, deadline_ns, silent_since);
    if (*looked)
        return 1;
    *looked = true;
    return stream_wait(&sim->stream, 0, sim->base.text);
}

static long sim_receive(void *context, uint32_t *words, size_t capacity, uint64_t deadline_ns)
{
    struct sim_context *sim = context;
    uint64_t silent_since = monotonic_ns();
    bool looked = false;
    int result;

    for (;;) {
        result = sim_parse(sim, false);
        if (result != RBM_OK)
            return result;
        if (sim->words_length > sim->words_start) {
            size_t count = sim->words_length - sim->words_start;
            if (count > capacity)
                count = capacity;
            memcpy(words, sim->words + sim->words_start, count * sizeof *words);
            sim->words_start += count;
            return (long)count;
        }

        result = sim_wait_more(sim, deadline_ns, &looked, &silent_since);
        if (result != RBM_OK)
            return result > 0 ? 0 : result;
    }
}

/* Wait for the first message, so that a refusal fails the open */
static int sim_first_message(struct sim_context *sim, bool port)
{
    uint64_t silent_since = monotonic_ns();
    int result;

    for (;;) {
        result = sim_parse(sim, port);
        if (result != RBM_OK || sim->stream.messages > 0)
            return result;
        result = sim_wait(sim, 0, &silent_since);
        if (result != RBM_OK)
            return result;
    }
}

static struct sim_context *sim_connect(const char *path, bool port, char *text, int *result)
{
    struct sim_context *sim = calloc(1, sizeof *sim);

    if (sim == NULL || (port && (sim->frame = malloc(RBM_SOCKET_FRAME_MAX)) == NULL)) {
        free(sim);
        format_text(text, "out of memory");
        *result = RBM_ERROR_SYSTEM;
        return NULL;
    }
    *result = stream_connect(&sim->stream, path, text);
    if (*result == RBM_OK) {
        *result = sim_first_message(sim, port);
        if (*result != RBM_OK)
            format_text(text, "%s: %s", path, sim->base.text);
    }
    if (*result != RBM_OK) {
        sim_close(sim);
        return NULL;
    }
    return sim;
}

int sim_bridge_open(const char *path, struct rbm_transport *transport, char *text)
{
    int result;
    struct sim_context *sim = sim_connect(path, false, text, &result);

    if (sim == NULL)
        return result;
    transport->context = sim;
    transport->send = sim_send;
    transport->receive = sim_receive;
    transport->now = sim_now;
    transport->close = sim_close;
    return RBM_OK;
}

/* Port side */

static int sim_port_send(void *context, const void *frame, size_t length)
{
    struct sim_context *sim = context;
    int result;

    if (length < RBM_SOCKET_FRAME_MIN || length > RBM_SOCKET_FRAME_MAX) {
        format_text(sim->base.text, "frame of %zu bytes is outside 60 to 1,514", length);
        return RBM_ERROR_ARGUMENT;
    }
    result = stream_queue(&sim->stream, RBM_SOCKET_FRAME, frame, (uint32_t)length, 0,
                          sim->base.text);
    if (result != RBM_OK)
        return result;
    return stream_flush(&sim->stream, sim->base.text);
}

static long sim_port_receive(void *context, void *frame, size_t capacity, uint64_t deadline_ns)
{
    struct sim_context *sim = context;
    uint64_t silent_since = monotonic_ns();
    bool looked = false;
    int result;

    for (;;) {
        result = sim_parse(sim, true);
        if (result != RBM_OK)
            return result;
        if (sim->frame_held) {
            size_t length = sim->frame_length;
            if (length > capacity) {
                format_text(sim->base.text, "frame of %zu bytes for a buffer of %zu", length,
                            capacity);
                return RBM_ERROR_ARGUMENT;
            }
            memcpy(frame, sim->frame, length);
            sim->frame_held = false;
            return (long)length;
        }
        result = sim_wait_more(sim, deadline_ns, &looked, &silent_since);
        if (result != RBM_OK)
            return result > 0 ? 0 : result;
    }
}

static int sim_port_phy(void *context, unsigned action, uint32_t count)
{
    struct sim_context *sim = context;
    uint8_t payload[8];
    int result;

    if (action != RBM_PHY_DROP && action != RBM_PHY_CORRUPT) {
        format_text(sim->base.text, "unknown PHY action %u", action);
        return RBM_ERROR_ARGUMENT;
    }
    store_le32(payload, action);
    store_le32(payload + 4, count);
    result = stream_queue(&sim->stream, RBM_SOCKET_PHY, payload, 8, 0, sim->base.text);
    if (result != RBM_OK)
        return result;
    return stream_flush(&sim->stream, sim->base.text);
}

int sim_port_open(const char *path, struct rbm_port_transport *transport, char *text)
{
    int result;
    struct sim_context *sim = sim_connect(path, true, text, &result);

    if (sim == NULL)
        return result;
    transport->context = sim;
    transport->send = sim_port_send;
    transport->receive = sim_port_receive;
    transport->now = sim_now;
    transport->phy = sim_port_phy;
    transport->close = sim_close;
    return RBM_OK;
}

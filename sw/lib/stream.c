/* Socket messages */
#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <time.h>
#include <unistd.h>

#include "internal.h"

#define HEADER_BYTES 16u
#define MESSAGE_MAX  (16u << 20)

uint32_t load_le32(const uint8_t *bytes)
{
    return (uint32_t)bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 |
           (uint32_t)bytes[3] << 24;
}

uint64_t load_le64(const uint8_t *bytes)
{
    return (uint64_t)load_le32(bytes) | (uint64_t)load_le32(bytes + 4) << 32;
}

void store_le32(uint8_t *bytes, uint32_t value)
{
    for (int i = 0; i < 4; i++)
        bytes[i] = (uint8_t)(value >> (8 * i));
}

void store_le64(uint8_t *bytes, uint64_t value)
{
    store_le32(bytes, (uint32_t)value);
    store_le32(bytes + 4, (uint32_t)(value >> 32));
}

void format_text(char *text, const char *format, ...)
{
    va_list arguments;

    if (text == NULL)
        return;
    va_start(arguments, format);
    vsnprintf(text, RBM_TEXT_SIZE, format, arguments);
    va_end(arguments);
}

uint64_t monotonic_ns(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (uint64_t)now.tv_sec * 1000000000ull + (uint64_t)now.tv_nsec;
}

int stream_connect(struct rbm_stream *stream, const char *path, char *text)
{
    struct sockaddr_un address;
    int fd;

    memset(stream, 0, sizeof *stream);
    stream->fd = -1;
    if (strlen(path) >= sizeof address.sun_path) {
        format_text(text, "socket path %s is too long", path);
        return RBM_ERROR_ARGUMENT;
    }

    fd = socket(AF_UNIX, SOCK_STREAM | SOCK_CLOEXEC, 0);
    if (fd < 0) {
        format_text(text, "socket: %s", strerror(errno));
        return RBM_ERROR_SYSTEM;
    }
    memset(&address, 0, sizeof address);
    address.sun_family = AF_UNIX;
    strcpy(address.sun_path, path);
    if (connect(fd, (struct sockaddr *)&address, sizeof address) < 0) {
        format_text(text, "cannot connect to %s: %s", path, strerror(errno));
        close(fd);
        return RBM_ERROR_SYSTEM;
    }

    stream_adopt(stream, fd);
    return RBM_OK;
}

void stream_adopt(struct rbm_stream *stream, int fd)
{
    memset(stream, 0, sizeof *stream);
    stream->fd = fd;
    fcntl(fd, F_SETFL, fcntl(fd, F_GETFL) | O_NONBLOCK);
}

void stream_release(struct rbm_stream *stream)
{
    if (stream->fd >= 0)
        close(stream->fd);
    free(stream->input);
    free(stream->output);
    memset(stream, 0, sizeof *stream);
    stream->fd = -1;
}

static int reserve(uint8_t **buffer, size_t *capacity, size_t needed, char *text)
{
    size_t size = *capacity ? *capacity : 65536;
    uint8_t *grown;

    if (needed <= *capacity)
        return RBM_OK;
    while (size < needed)
        size *= 2;
    grown = realloc(*buffer, size);
    if (grown == NULL) {
        format_text(text, "out of memory for %zu bytes", size);
        return RBM_ERROR_SYSTEM;
    }
    *buffer = grown;
    *capacity = size;
    return RBM_OK;
}

int stream_queue(struct rbm_stream *stream, uint32_t kind, const void *payload,
                 uint32_t length, uint64_t time_ps, char *text)
{
    uint8_t *end;
    int result;

    /* move the unsent bytes down before growing */
    if (stream->output_start > 0) {
        memmove(stream->output, stream->output + stream->output_start,
                stream->output_length - stream->output_start);
        stream->output_length -= stream->output_start;
        stream->output_start = 0;
    }
    result = reserve(&stream->output, &stream->output_capacity,
                     stream->output_length + HEADER_BYTES + length, text);
    if (result != RBM_OK)
        return result;

    end = stream->output + stream->output_length;
    store_le32(end, kind);
    store_le32(end + 4, length);
    store_le64(end + 8, time_ps);
    if (length > 0)
        memcpy(end + HEADER_BYTES, payload, length);
    stream->output_length += HEADER_BYTES + length;
    return RBM_OK;
}

size_t stream_pending(const struct rbm_stream *stream)
{
    return stream->output_length - stream->output_start;
}

int stream_flush(struct rbm_stream *stream, char *text)
{
    while (stream_pending(stream) > 0) {
        ssize_t written = send(stream->fd, stream->output + stream->output_start,
                               stream_pending(stream), MSG_NOSIGNAL | MSG_DONTWAIT);
        if (written < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK)
                return RBM_OK;
            if (errno == EINTR)
                continue;
            stream->closed = true;
            format_text(text, "socket write: %s", strerror(errno));
            return errno == EPIPE || errno == ECONNRESET ? RBM_ERROR_CLOSED : RBM_ERROR_SYSTEM;
        }
        stream->output_start += (size_t)written;
    }
    stream->output_start = 0;
    stream->output_length = 0;
    return RBM_OK;
}

static int stream_read(struct rbm_stream *stream, char *text)
{
    /* drop consumed messages in one move, not one per message */
    if (stream->input_start > 0) {
        memmove(stream->input, stream->input + stream->input_start,
                stream->input_length - stream->input_start);
        stream->input_length -= stream->input_start;
        stream->input_start = 0;
    }

    for (;;) {
        ssize_t count;
        int result = reserve(&stream->input, &stream->input_capacity,
                             stream->input_length + 65536, text);
        if (result != RBM_OK)
            return result;
        count = recv(stream->fd, stream->input + stream->input_length,
                     stream->input_capacity - stream->input_length, MSG_DONTWAIT);
        if (count == 0) {
            stream->closed = true;
            return RBM_OK;
        }
        if (count < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK)
                return RBM_OK;
            if (errno == EINTR)
                continue;

            /* a peer that closes on our unread words resets the socket; what it
               sent before, such as a REFUSED reason, is still parsed */
            stream->closed = true;
            if (errno == ECONNRESET)
                return RBM_OK;
            format_text(text, "socket read: %s", strerror(errno));
            return RBM_ERROR_SYSTEM;
        }
        stream->input_length += (size_t)count;
    }
}

int stream_wait(struct rbm_stream *stream, int timeout_ms, char *text)
{
    struct pollfd entry = { .fd = stream->fd, .events = POLLIN };
    int ready;
    int result;

    if (stream_pending(stream) > 0)
        entry.events |= POLLOUT;
    ready = poll(&entry, 1, timeout_ms);
    if (ready < 0) {
        if (errno == EINTR)
            return RBM_OK;
        format_text(text, "poll: %s", strerror(errno));
        return RBM_ERROR_SYSTEM;
    }
    if (entry.revents & POLLOUT) {
        result = stream_flush(stream, text);
        if (result != RBM_OK)
            return result;
    }
    if (entry.revents & (POLLIN | POLLHUP | POLLERR))
        return stream_read(stream, text);
    return RBM_OK;
}

int stream_next(struct rbm_stream *stream, struct rbm_socket_header *header,
                const uint8_t **payload)
{
    const uint8_t *start = stream->input + stream->input_start;
    size_t available = stream->input_length - stream->input_start;

    if (available < HEADER_BYTES)
        return 0;
    header->kind = load_le32(start);
    header->length = load_le32(start + 4);
    header->time_ps = load_le64(start + 8);
    if (header->length > MESSAGE_MAX)
        return -1;
    if (available < HEADER_BYTES + header->length)
        return 0;
    *payload = start + HEADER_BYTES;
    if (header->time_ps > stream->time_ps)
        stream->time_ps = header->time_ps;
    return 1;
}

void stream_consume(struct rbm_stream *stream, const struct rbm_socket_header *header)
{
    stream->messages++;
    stream->input_start += HEADER_BYTES + header->length;
    if (stream->input_start == stream->input_length) {
        stream->input_start = 0;
        stream->input_length = 0;
    }
}

/* Character device transport */
#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <stdlib.h>
#include <string.h>
#include <sys/file.h>
#include <unistd.h>

#include "internal.h"

struct dev_context {
    struct transport_base base;
    int fd;
    uint8_t partial_out[4];     /* bytes of a word the device took only in part */
    size_t partial_out_length;
    uint8_t partial_in[4];      /* bytes of a word not yet complete */
    size_t partial_in_length;
};

static uint64_t dev_now(void *context)
{
    (void)context;
    return monotonic_ns();
}

static void dev_close(void *context)
{
    struct dev_context *dev = context;

    close(dev->fd);
    free(dev);
}

static int dev_failure(struct dev_context *dev, const char *what)
{
    format_text(dev->base.text, "device %s: %s", what, strerror(errno));
    return RBM_ERROR_SYSTEM;
}

/* Finish a word the device took in part, so words never shift */
static int dev_finish_partial(struct dev_context *dev)
{
    while (dev->partial_out_length > 0) {
        ssize_t written = write(dev->fd, dev->partial_out + 4 - dev->partial_out_length,
                                dev->partial_out_length);
        if (written < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK)
                return 0;
            if (errno == EINTR)
                continue;
            return dev_failure(dev, "write");
        }
        dev->partial_out_length -= (size_t)written;
    }
    return 1;
}

static long dev_send(void *context, const uint32_t *words, size_t count)
{
    struct dev_context *dev = context;
    uint8_t bytes[4096];
    size_t taken = 0;
    int finished = dev_finish_partial(dev);

    if (finished <= 0)
        return finished;

    while (taken < count) {
        size_t chunk = count - taken;
        ssize_t written;

        if (chunk > sizeof bytes / 4)
            chunk = sizeof bytes / 4;
        for (size_t i = 0; i < chunk; i++)
            store_le32(bytes + 4 * i, words[taken + i]);
        written = write(dev->fd, bytes, 4 * chunk);
        if (written < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK)
                break;
            if (errno == EINTR)
                continue;
            return dev_failure(dev, "write");
        }

        /* keep the rest of a word cut in the middle for the next call */
        taken += (size_t)written / 4;
        if (written % 4 != 0) {
            dev->partial_out_length = 4 - (size_t)written % 4;
            memcpy(dev->partial_out, bytes + (size_t)written - (size_t)written % 4, 4);
            taken++;
            break;
        }
        if ((size_t)written < 4 * chunk)
            break;
    }
    return (long)taken;
}

static long dev_receive(void *context, uint32_t *words, size_t capacity, uint64_t deadline_ns)
{
    struct dev_context *dev = context;
    uint8_t bytes[4096];

    if (capacity > sizeof bytes / 4)
        capacity = sizeof bytes / 4;

    for (;;) {
        struct pollfd entry = { .fd = dev->fd, .events = POLLIN };
        uint64_t now = monotonic_ns();
        int timeout_ms;
        ssize_t count;
        size_t have;
        size_t whole;

        if (dev->partial_out_length > 0)
            entry.events |= POLLOUT;
        timeout_ms = now >= deadline_ns ? 0 : (int)((deadline_ns - now + 999999) / 1000000);
        if (poll(&entry, 1, timeout_ms) < 0) {
            if (errno == EINTR)
                continue;
            return dev_failure(dev, "poll");
        }
        if ((entry.revents & POLLOUT) && dev_finish_partial(dev) < 0)
            return RBM_ERROR_SYSTEM;
        if (!(entry.revents & (POLLIN | POLLERR | POLLHUP))) {
            if (monotonic_ns() >= deadline_ns)
                return 0;
            continue;
        }

        memcpy(bytes, dev->partial_in, dev->partial_in_length);
        count = read(dev->fd, bytes + dev->partial_in_length, 4 * capacity - dev->partial_in_length);
        if (count < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR)
                continue;
            return dev_failure(dev, "read");
        }
        if (count == 0) {
            format_text(dev->base.text, "device closed");
            return RBM_ERROR_CLOSED;
        }
        have = dev->partial_in_length + (size_t)count;
        whole = have / 4;
        for (size_t i = 0; i < whole; i++)
            words[i] = load_le32(bytes + 4 * i);
        dev->partial_in_length = have % 4;
        memcpy(dev->partial_in, bytes + 4 * whole, dev->partial_in_length);
        if (whole > 0)
            return (long)whole;
    }
}

int dev_bridge_open(const char *path, struct rbm_transport *transport, char *text)
{
    struct dev_context *dev = calloc(1, sizeof *dev);

    if (dev == NULL) {
        format_text(text, "out of memory");
        return RBM_ERROR_SYSTEM;
    }
    dev->fd = open(path, O_RDWR | O_NONBLOCK | O_CLOEXEC | O_NOCTTY);
    if (dev->fd < 0) {
        format_text(text, "cannot open %s: %s", path, strerror(errno));
        free(dev);
        return RBM_ERROR_SYSTEM;
    }

    /* one client only, because responses carry no tag */
    if (flock(dev->fd, LOCK_EX | LOCK_NB) < 0) {
        int lock_error = errno;
        close(dev->fd);
        free(dev);
        if (lock_error == EWOULDBLOCK) {
            format_text(text, "%s is held by another process (flock), stop it or use "
                        "rbmctl --via with rbm-consume's control socket", path);
            return RBM_ERROR_LOCKED;
        }
        format_text(text, "cannot lock %s: %s", path, strerror(lock_error));
        return RBM_ERROR_SYSTEM;
    }

    transport->context = dev;
    transport->send = dev_send;
    transport->receive = dev_receive;
    transport->now = dev_now;
    transport->close = dev_close;
    return RBM_OK;
}

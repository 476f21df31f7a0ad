/* Simulator socket stand-in */
#ifndef _POSIX_C_SOURCE
#define _POSIX_C_SOURCE 200809L
#endif

#include "lib_server.h"

#include <errno.h>
#include <inttypes.h>
#include <poll.h>
#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <sys/wait.h>
#include <time.h>
#include <unistd.h>

#include "lib_script.h"
#include "rbm_socket.h"

#define PAYLOAD_LIMIT 65536

static void put32(uint8_t *bytes, uint32_t value)
{
    for (int i = 0; i < 4; i++)
        bytes[i] = (uint8_t)(value >> (8 * i));
}

static uint32_t get32(const uint8_t *bytes)
{
    return bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 | (uint32_t)bytes[3] << 24;
}

static uint64_t get64(const uint8_t *bytes)
{
    return get32(bytes) | (uint64_t)get32(bytes + 4) << 32;
}

static unsigned chunk_bytes;

static bool write_all(int fd, const void *data, size_t length)
{
    const uint8_t *bytes = data;
    while (length) {
        size_t part = chunk_bytes && length > chunk_bytes ? chunk_bytes : length;
        ssize_t written = write(fd, bytes, part);
        if (chunk_bytes)
            nanosleep(&(struct timespec){ 0, 100000 }, NULL);
        if (written < 0 && errno == EINTR)
            continue;
        if (written <= 0)
            return false;
        bytes += written;
        length -= (size_t)written;
    }
    return true;
}

static bool read_all(int fd, void *data, size_t length)
{
    uint8_t *bytes = data;
    while (length) {
        ssize_t got = read(fd, bytes, length);
        if (got < 0 && errno == EINTR)
            continue;
        if (got <= 0)
            return false;
        bytes += got;
        length -= (size_t)got;
    }
    return true;
}

static bool send_message(int fd, uint32_t kind, const void *payload, uint32_t length, uint64_t time_ps)
{
    uint8_t header[16];

    put32(header, kind);
    put32(header + 4, length);
    put32(header + 8, (uint32_t)time_ps);
    put32(header + 12, (uint32_t)(time_ps >> 32));
    return write_all(fd, header, sizeof header) && (!length || write_all(fd, payload, length));
}

/* Send the waiting responses, in pieces with a TIME ahead of each when asked */
static uint64_t send_words(int fd, struct script *device, const struct server_options *options,
                           uint64_t time_ps)
{
    size_t count = script_ready(device);
    size_t piece = options->split_words ? options->split_words : count;
    uint8_t *payload = malloc(4 * count + 4);

    for (size_t i = 0; i < count; i++)
        put32(payload + 4 * i, script_pop(device));
    for (size_t first = 0; first < count; first += piece) {
        size_t words = count - first < piece ? count - first : piece;
        if (options->split_words) {
            time_ps += options->split_step_ps;
            send_message(fd, RBM_SOCKET_TIME, NULL, 0, time_ps);
        }
        send_message(fd, RBM_SOCKET_WORDS, payload + 4 * first, (uint32_t)(4 * words), time_ps);
    }
    free(payload);
    return time_ps;
}

static void log_message(int log_fd, uint32_t kind, uint32_t length, uint64_t time_ps,
                        uint64_t server_ps, const uint8_t *payload)
{
    size_t words = kind == RBM_SOCKET_WORDS ? length / 4 : 0;

    if (kind == RBM_SOCKET_WAIT && length >= 8)
        time_ps = get64(payload);
    dprintf(log_fd, "message %" PRIu32 " %" PRIu32 " %" PRIu64 " %" PRIu64 " %zu", kind, length,
            time_ps, server_ps, words);
    for (size_t i = 0; i < words && i < SERVER_WORDS; i++)
        dprintf(log_fd, " %" PRIu32, get32(payload + 4 * i));
    dprintf(log_fd, "\n");
}

static void serve(int listener, int log_fd, const struct server_options *options)
{
    struct pollfd listen_poll = { listener, POLLIN, 0 };
    uint64_t now_ps = options->start_ps;
    uint64_t wait_ps = 0;
    bool waiting = false;
    unsigned words_messages = 0;
    unsigned ticks = 0;
    uint8_t *payload = malloc(PAYLOAD_LIMIT);
    int client;

    /* Take one client */
    if (poll(&listen_poll, 1, 10000) <= 0) {
        dprintf(log_fd, "error no client\n");
        return;
    }
    client = accept(listener, NULL, NULL);
    if (client < 0) {
        dprintf(log_fd, "error accept %s\n", strerror(errno));
        return;
    }

    /* Refuse it */
    if (options->refuse_reason) {
        send_message(client, RBM_SOCKET_REFUSED, options->refuse_reason,
                     (uint32_t)strlen(options->refuse_reason), now_ps);
        close(client);
        dprintf(log_fd, "end 0 %" PRIu64 "\n", now_ps);
        return;
    }

    chunk_bytes = options->chunk_bytes;
    struct script *device = script_new();
    device->registers[0] = options->id;
    device->registers[0x1028 / 4] = options->dropped;
    send_message(client, RBM_SOCKET_TIME, NULL, 0, now_ps);

    for (;;) {
        struct pollfd client_poll = { client, POLLIN, 0 };
        uint8_t header[16];
        bool owed = device->silent || options->tick_always;
        int ready = poll(&client_poll, 1, owed ? (int)options->tick_wall_ms : 10000);

        /* Step the time while responses are withheld */
        if (ready == 0) {
            if (!owed) {
                dprintf(log_fd, "error client idle\n");
                break;
            }
            if (++ticks > options->tick_limit) {
                dprintf(log_fd, "error tick limit\n");
                break;
            }
            uint64_t next = now_ps + options->tick_ps;
            if (waiting && wait_ps > now_ps && wait_ps < next)
                next = wait_ps;
            now_ps = next;
            if (waiting && wait_ps <= now_ps)
                waiting = false;
            send_message(client, RBM_SOCKET_TIME, NULL, 0, now_ps);
            continue;
        }

        /* Take one message */
        if (ready < 0 || !read_all(client, header, sizeof header))
            break;
        uint32_t kind = get32(header);
        uint32_t length = get32(header + 4);
        if (length > PAYLOAD_LIMIT || !read_all(client, payload, length)) {
            dprintf(log_fd, "error payload of %" PRIu32 " bytes\n", length);
            break;
        }
        log_message(log_fd, kind, length, get64(header + 8), now_ps, payload);

        /* Answer words from the device */
        if (kind == RBM_SOCKET_WORDS) {
            words_messages++;
            if (options->silent_from && words_messages == options->silent_from)
                device->silent = device->silent_until_scratch = true;
            for (uint32_t i = 0; i + 4 <= length; i += 4) {
                uint32_t word = get32(payload + i);
                script_take(device, &word, 1);
            }
            if (script_ready(device)) {
                now_ps += options->reply_step_ps;
                now_ps = send_words(client, device, options, now_ps);
            }
        } else if (kind == RBM_SOCKET_WAIT && length >= 8) {
            wait_ps = get64(payload);
            if ((device->silent || options->tick_always) && wait_ps > now_ps) {
                waiting = true;
            } else {
                if (wait_ps > now_ps)
                    now_ps = wait_ps;
                send_message(client, RBM_SOCKET_TIME, NULL, 0, now_ps);
            }
        }
    }
    dprintf(log_fd, "end %u %" PRIu64 "\n", ticks, now_ps);
    close(client);
    script_free(device);
    free(payload);
}

bool server_start(struct server *server, const struct server_options *options)
{
    struct sockaddr_un address = { .sun_family = AF_UNIX };
    const char *base = getenv("TMPDIR");
    int log_pipe[2];
    int listener;

    memset(server, 0, sizeof *server);
    snprintf(server->folder, sizeof server->folder, "%s/lib_test.XXXXXX", base && *base ? base : "/tmp");
    if (!mkdtemp(server->folder)) {
        perror("mkdtemp");
        return false;
    }
    snprintf(server->path, sizeof server->path, "%s/bridge", server->folder);
    if (strlen(server->path) >= sizeof address.sun_path) {
        printf("  socket path %s is too long\n", server->path);
        return false;
    }
    strcpy(address.sun_path, server->path);

    /* Listen before the fork, so the client never finds the socket missing. */
    listener = socket(AF_UNIX, SOCK_STREAM, 0);
    if (listener < 0 || bind(listener, (struct sockaddr *)&address, sizeof address) ||
        listen(listener, 4) || pipe(log_pipe)) {
        perror("server socket");
        return false;
    }
    fflush(stdout);
    server->pid = fork();
    if (server->pid < 0) {
        perror("fork");
        return false;
    }
    if (server->pid == 0) {
        signal(SIGPIPE, SIG_IGN);
        close(log_pipe[0]);
        serve(listener, log_pipe[1], options);
        _exit(0);
    }
    close(listener);
    close(log_pipe[1]);
    server->log_fd = log_pipe[0];
    return true;
}

void server_finish(struct server *server)
{
    FILE *log = fdopen(server->log_fd, "r");
    char line[4096];

    while (fgets(line, sizeof line, log)) {
        if (!strncmp(line, "message ", 8) && server->message_count < SERVER_MESSAGES) {
            struct server_message *message = &server->messages[server->message_count++];
            char *cursor = line + 8;
            message->kind = (uint32_t)strtoul(cursor, &cursor, 10);
            message->length = (uint32_t)strtoul(cursor, &cursor, 10);
            message->time_ps = strtoull(cursor, &cursor, 10);
            message->server_ps = strtoull(cursor, &cursor, 10);
            message->word_count = strtoul(cursor, &cursor, 10);
            for (size_t i = 0; i < message->word_count && i < SERVER_WORDS; i++)
                message->words[i] = (uint32_t)strtoul(cursor, &cursor, 10);
        } else if (!strncmp(line, "end ", 4)) {
            server->ended = true;
            sscanf(line + 4, "%u %" SCNu64, &server->ticks, &server->last_ps);
        } else {
            printf("  server: %s", line);
        }
    }
    fclose(log);
    waitpid(server->pid, NULL, 0);
    unlink(server->path);
    rmdir(server->folder);
}

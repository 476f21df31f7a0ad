/* Simulator socket stand-in */
#ifndef LIB_SERVER_H
#define LIB_SERVER_H

#include <stdbool.h>
#include <stddef.h>
#include <stdint.h>
#include <sys/types.h>

#define SERVER_MESSAGES     64
#define SERVER_WORDS        64

struct server_options {
    const char *refuse_reason;     /* send REFUSED at once and close */
    uint64_t start_ps;             /* time of the first TIME message */
    uint64_t reply_step_ps;        /* time added before each WORDS reply */
    unsigned silent_from;          /* WORDS message that starts the silence, 0 for none */
    uint64_t tick_ps;              /* TIME step while responses are owed and withheld */
    bool tick_always;              /* and also while none are owed */
    unsigned tick_wall_ms;         /* wall time between those steps */
    unsigned tick_limit;
    uint32_t dropped;              /* BRIDGE_DROPPED */
    uint32_t id;                   /* register 0x000 */
    unsigned split_words;          /* most words in one WORDS reply, 0 for all */
    uint64_t split_step_ps;        /* time between the pieces, each after a TIME */
    unsigned chunk_bytes;          /* bytes in one socket write, 0 for whole messages */
};

/* a message from the client, with the server's time when it came */
struct server_message {
    uint32_t kind;
    uint32_t length;
    uint64_t time_ps;
    uint64_t server_ps;
    uint32_t words[SERVER_WORDS];
    size_t word_count;
};

struct server {
    pid_t pid;
    int log_fd;
    char folder[256];
    char path[300];
    struct server_message messages[SERVER_MESSAGES];
    size_t message_count;
    unsigned ticks;
    uint64_t last_ps;
    bool ended;
};

bool server_start(struct server *server, const struct server_options *options);
/* wait for the server to end and read its log */
void server_finish(struct server *server);

#endif

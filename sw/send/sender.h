/* Sender state per connection */
#ifndef RBM_SEND_SENDER_H
#define RBM_SEND_SENDER_H

#include <stdint.h>

#include "frame.h"

struct sender_settings {
    unsigned first_connection;
    unsigned last_connection;
    unsigned stride;
    uint64_t messages_per_connection;   /* 0: no limit */
    uint64_t messages_total;            /* 0: no limit */
    unsigned segments_minimum;
    unsigned segments_maximum;
    unsigned length_minimum;
    unsigned length_maximum;
    unsigned window;                    /* 0: learn it from the first limit */
    int64_t sync_idle_ns;
    int64_t sync_repeat_ns;
    uint64_t seed;
    int drop_enabled;
    unsigned drop_connection;
    uint16_t drop_message;
};

struct sender_connection {
    int used;
    int bound;
    int limit_known;
    uint16_t next;
    uint16_t limit;
    unsigned window;
    uint16_t message;
    unsigned segments_left;
    uint16_t index;
    uint64_t messages_started;
    int sync_waiting;
    int64_t last_sent_ns;
    int64_t sync_due_ns;
    uint64_t segments;
    uint64_t syncs;
    uint64_t restarts;
};

struct sender_totals {
    uint64_t frames;
    uint64_t segments;
    uint64_t syncs;
    uint64_t payload_bytes;
    uint64_t messages;
    uint64_t credit_frames;
    uint64_t credit_pairs;
    uint64_t limits_advanced;
    uint64_t limits_unchanged;
    uint64_t limits_behind;
    uint64_t pairs_unused;
    uint64_t restarts;
    uint64_t pauses;
    uint64_t credit_pairs_paused;
    uint64_t dropped_by_phy;
};

struct sender {
    struct sender_settings settings;
    struct sender_connection connections[FRAME_CONNECTIONS];
    unsigned list[FRAME_CONNECTIONS];
    unsigned count;
    unsigned turn;
    unsigned sync_turn;
    int64_t next_sync_ns;
    uint64_t random;
    int data_stopped;
    int paused;
    struct sender_totals totals;
};

enum sender_action {
    SENDER_IDLE = 0,
    SENDER_DATA,
    SENDER_SYNC
};

struct sender_step {
    enum sender_action action;
    struct frame_segment segment;
    int drop;
};

/* sequence arithmetic modulo 2^16 */
unsigned sender_credit(uint16_t limit, uint16_t next);
int sender_is_ahead(uint16_t value, uint16_t reference);

/* returns 0, or -1 with a reason if the settings cannot work */
int sender_init(struct sender *sender, const struct sender_settings *settings,
                const char **reason);

/* take the pairs of one credit frame */
void sender_take_credit(struct sender *sender, const struct frame_credit *credit, int64_t now_ns);

/* pick the next frame to send now and account for it as sent; wake_ns gets the time at which
   a step may next be due without a credit frame (INT64_MAX for none) */
void sender_step(struct sender *sender, int64_t now_ns, struct sender_step *step,
                 int64_t *wake_ns);

/* start every connection again from sequence 0, as after a core reset, and end a pause */
void sender_restart(struct sender *sender);

/* send nothing and drop every credit pair until the restart, abandoning the open messages,
   or return 0 if already paused */
int sender_pause(struct sender *sender);
unsigned sender_open_messages(const struct sender *sender);

/* stop data after the open messages end */
void sender_stop_data(struct sender *sender);

int sender_data_left(const struct sender *sender);
int sender_credit_back(const struct sender *sender, const struct sender_connection *connection);
unsigned sender_held(const struct sender_connection *connection);

#endif

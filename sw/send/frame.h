/* Transport frames */
#ifndef RBM_SEND_FRAME_H
#define RBM_SEND_FRAME_H

#include <stddef.h>
#include <stdint.h>

#define FRAME_ETHERTYPE        0x88B5u
#define FRAME_ETHERNET_BYTES   14u
#define FRAME_HEADER_BYTES     16u
#define FRAME_MINIMUM          60u
#define FRAME_MAXIMUM          1514u
#define FRAME_PAYLOAD_MAXIMUM  1484u
#define FRAME_CREDIT_PAIRS     16u
#define FRAME_CONNECTIONS      4096u

enum frame_type {
    FRAME_DATA   = 1,
    FRAME_SYNC   = 2,
    FRAME_CREDIT = 3
};

struct frame_segment {
    int type;
    unsigned connection;
    uint16_t message;
    uint16_t index;
    uint16_t sequence;
    unsigned length;
    int first;
    int last;
};

struct frame_credit_pair {
    unsigned connection;
    uint16_t limit;
};

struct frame_credit {
    unsigned count;
    struct frame_credit_pair pairs[FRAME_CREDIT_PAIRS];
};

enum frame_verdict {
    FRAME_OK = 0,
    FRAME_SHORT,
    FRAME_WRONG_ETHERTYPE,
    FRAME_WRONG_TYPE,
    FRAME_BAD_COUNT,
    FRAME_BAD_CONNECTION,
    FRAME_NONZERO_FIELD
};

/* payload bytes, also used by the consumer's check */
uint8_t frame_payload_byte(const struct frame_segment *segment, unsigned offset);
void frame_fill_payload(const struct frame_segment *segment, uint8_t *payload);

/* returns the frame length in bytes (60 to 1514), or 0 if the segment is malformed */
size_t frame_build_segment(const struct frame_segment *segment, uint8_t *frame, size_t room);

/* parse a frame that the port sent */
enum frame_verdict frame_parse_credit(const uint8_t *frame, size_t length,
                                      struct frame_credit *credit);

/* parse a segment frame, as the port's header checks do */
enum frame_verdict frame_parse_segment(const uint8_t *frame, size_t length,
                                       struct frame_segment *segment);

const char *frame_verdict_name(enum frame_verdict verdict);

#endif

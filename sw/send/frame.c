/* Transport frames */
#include "frame.h"

#include <string.h>

/* The port's credit framer sends from 02:00:00:00:00:01 to 02:00:00:00:00:02, so the far end
   takes the second address. The port does not check either. */
static const uint8_t port_address[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
static const uint8_t sender_address[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};

static void put16(uint8_t *place, unsigned value)
{
    place[0] = (uint8_t)(value >> 8);
    place[1] = (uint8_t)value;
}

static unsigned get16(const uint8_t *place)
{
    return ((unsigned)place[0] << 8) | place[1];
}

uint8_t frame_payload_byte(const struct frame_segment *segment, unsigned offset)
{
    unsigned field;

    if (offset >= 8)
        return (uint8_t)((segment->sequence + offset) & 0xFF);

    switch (offset / 2) {
    case 0:
        field = segment->connection;
        break;
    case 1:
        field = segment->message;
        break;
    case 2:
        field = segment->index;
        break;
    default:
        field = segment->sequence;
        break;
    }
    return (uint8_t)(offset % 2 == 0 ? field >> 8 : field);
}

void frame_fill_payload(const struct frame_segment *segment, uint8_t *payload)
{
    for (unsigned offset = 0; offset < segment->length; offset++)
        payload[offset] = frame_payload_byte(segment, offset);
}

size_t frame_build_segment(const struct frame_segment *segment, uint8_t *frame, size_t room)
{
    const int data = segment->type == FRAME_DATA;
    size_t length;
    uint8_t *header;

    if (segment->type != FRAME_DATA && segment->type != FRAME_SYNC)
        return 0;
    if (segment->connection >= FRAME_CONNECTIONS)
        return 0;
    if (data && segment->length > FRAME_PAYLOAD_MAXIMUM)
        return 0;

    length = FRAME_ETHERNET_BYTES + FRAME_HEADER_BYTES + (data ? segment->length : 0);
    if (length < FRAME_MINIMUM)
        length = FRAME_MINIMUM;
    if (room < length)
        return 0;
    memset(frame, 0, length);

    /* Ethernet header */
    memcpy(frame, port_address, 6);
    memcpy(frame + 6, sender_address, 6);
    put16(frame + 12, FRAME_ETHERTYPE);

    /* transport header */
    header = frame + FRAME_ETHERNET_BYTES;
    header[0] = (uint8_t)segment->type;
    if (data)
        header[1] = (uint8_t)((segment->first ? 1 : 0) | (segment->last ? 2 : 0));
    put16(header + 2, segment->connection);
    put16(header + 4, segment->message);
    put16(header + 6, segment->index);
    put16(header + 8, segment->sequence);
    if (data) {
        put16(header + 10, segment->length);
        frame_fill_payload(segment, header + FRAME_HEADER_BYTES);
    }
    return length;
}

enum frame_verdict frame_parse_credit(const uint8_t *frame, size_t length,
                                      struct frame_credit *credit)
{
    const uint8_t *header = frame + FRAME_ETHERNET_BYTES;
    unsigned count;

    credit->count = 0;
    if (length < FRAME_MINIMUM)
        return FRAME_SHORT;
    if (get16(frame + 12) != FRAME_ETHERTYPE)
        return FRAME_WRONG_ETHERTYPE;
    if (header[0] != FRAME_CREDIT)
        return FRAME_WRONG_TYPE;

    count = header[1];
    if (count < 1 || count > FRAME_CREDIT_PAIRS)
        return FRAME_BAD_COUNT;
    if (length < FRAME_ETHERNET_BYTES + FRAME_HEADER_BYTES + 4 * count)
        return FRAME_SHORT;
    for (unsigned offset = 2; offset < FRAME_HEADER_BYTES; offset++)
        if (header[offset] != 0)
            return FRAME_NONZERO_FIELD;

    for (unsigned pair = 0; pair < count; pair++) {
        const uint8_t *place = header + FRAME_HEADER_BYTES + 4 * pair;
        unsigned connection = get16(place);

        if (connection >= FRAME_CONNECTIONS)
            return FRAME_BAD_CONNECTION;
        credit->pairs[pair].connection = connection;
        credit->pairs[pair].limit = (uint16_t)get16(place + 2);
    }
    credit->count = count;
    return FRAME_OK;
}

enum frame_verdict frame_parse_segment(const uint8_t *frame, size_t length,
                                       struct frame_segment *segment)
{
    const uint8_t *header = frame + FRAME_ETHERNET_BYTES;
    size_t expected;

    memset(segment, 0, sizeof *segment);
    if (length < FRAME_MINIMUM)
        return FRAME_SHORT;
    if (get16(frame + 12) != FRAME_ETHERTYPE)
        return FRAME_WRONG_ETHERTYPE;
    if (header[0] != FRAME_DATA && header[0] != FRAME_SYNC)
        return FRAME_WRONG_TYPE;

    segment->type = header[0];
    segment->first = header[1] & 1;
    segment->last = (header[1] >> 1) & 1;
    segment->connection = get16(header + 2);
    segment->message = (uint16_t)get16(header + 4);
    segment->index = (uint16_t)get16(header + 6);
    segment->sequence = (uint16_t)get16(header + 8);
    segment->length = get16(header + 10);
    if (segment->connection >= FRAME_CONNECTIONS)
        return FRAME_BAD_CONNECTION;

    /* length must agree with the frame size, as the port checks it */
    if (segment->type == FRAME_SYNC) {
        if (segment->length != 0 || length != FRAME_MINIMUM)
            return FRAME_SHORT;
        return FRAME_OK;
    }
    if (segment->length > FRAME_PAYLOAD_MAXIMUM)
        return FRAME_SHORT;
    expected = FRAME_ETHERNET_BYTES + FRAME_HEADER_BYTES + segment->length;
    if (expected < FRAME_MINIMUM)
        expected = FRAME_MINIMUM;
    if (length != expected)
        return FRAME_SHORT;
    return FRAME_OK;
}

const char *frame_verdict_name(enum frame_verdict verdict)
{
    switch (verdict) {
    case FRAME_OK:
        return "ok";
    case FRAME_SHORT:
        return "length disagrees with the frame size";
    case FRAME_WRONG_ETHERTYPE:
        return "wrong EtherType";
    case FRAME_WRONG_TYPE:
        return "unexpected frame type";
    case FRAME_BAD_COUNT:
        return "pair count outside 1 to 16";
    case FRAME_BAD_CONNECTION:
        return "connection above 4095";
    case FRAME_NONZERO_FIELD:
        return "nonzero header field";
    }
    return "unknown";
}

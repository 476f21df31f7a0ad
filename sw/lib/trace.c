/* Trace arm, upload and decode */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "internal.h"

#define TRACE_ARM      0x1u
#define TRACE_STOP     0x10u

int rbm_trace_arm(struct rbm *bridge, const struct rbm_trace_settings *settings)
{
    struct rbm_batch *batch;

    if (settings->select > 15) {
        bridge_fail(bridge, "trigger select %u is outside 0 to 15", settings->select);
        return RBM_ERROR_ARGUMENT;
    }
    batch = rbm_batch_new(bridge);
    if (batch == NULL)
        return RBM_ERROR_SYSTEM;

    /* filter and match apply from the cycle after their write, so set them first */
    rbm_queue_write(batch, RBM_REG_TRACE_POST_TRIGGER, settings->post_trigger);
    rbm_queue_write(batch, RBM_REG_TRACE_SOURCE_ENABLE, settings->source_enable);
    rbm_queue_write(batch, RBM_REG_TRACE_FILTER_SOURCES, settings->filter_sources);
    rbm_queue_write(batch, RBM_REG_TRACE_FILTER_MASK, settings->filter_mask);
    rbm_queue_write(batch, RBM_REG_TRACE_FILTER_VALUE, settings->filter_value);
    rbm_queue_write(batch, RBM_REG_TRACE_MATCH_SOURCE, settings->match_source);
    rbm_queue_write(batch, RBM_REG_TRACE_MATCH_MASK, settings->match_mask);
    rbm_queue_write(batch, RBM_REG_TRACE_MATCH_VALUE, settings->match_value);
    rbm_queue_write(batch, RBM_REG_TRACE_CONTROL, TRACE_ARM | settings->select << 8);

    int result = rbm_run(batch);
    rbm_batch_free(batch);
    return result;
}

int rbm_trace_state(struct rbm *bridge, struct rbm_trace_state *state)
{
    struct rbm_batch *batch = rbm_batch_new(bridge);
    uint32_t status = 0;
    int result;

    if (batch == NULL)
        return RBM_ERROR_SYSTEM;
    rbm_queue_read(batch, RBM_REG_TRACE_CONTROL, &state->control);
    rbm_queue_read(batch, RBM_REG_TRACE_STATUS, &status);
    rbm_queue_read(batch, RBM_REG_TRACE_COUNT, &state->count);
    result = rbm_run(batch);
    rbm_batch_free(batch);

    state->capturing = state->control & 1u;
    state->select = (state->control >> 8) & 0xFu;
    state->triggered = status & 1u;
    state->done = (status >> 1) & 1u;
    return result;
}

/* Every write of TRACE_CONTROL also sets the select, so keep it */
int rbm_trace_stop(struct rbm *bridge)
{
    struct rbm_trace_state state;
    struct rbm_batch *batch;
    int result = rbm_trace_state(bridge, &state);

    if (result != RBM_OK)
        return result;
    batch = rbm_batch_new(bridge);
    if (batch == NULL)
        return RBM_ERROR_SYSTEM;
    rbm_queue_write(batch, RBM_REG_TRACE_CONTROL, TRACE_STOP | state.select << 8);
    result = rbm_run(batch);
    rbm_batch_free(batch);
    return result;
}

int rbm_trace_upload(struct rbm *bridge, uint64_t **entries, size_t *count)
{
    struct rbm_trace_state state;
    struct rbm_batch *batch;
    int result = rbm_trace_state(bridge, &state);

    *entries = NULL;
    *count = 0;
    if (result != RBM_OK)
        return result;

    /* entries read as zero while capturing */
    if (state.capturing) {
        bridge_fail(bridge, "the trace is still capturing (%u entries held); stop it or wait "
                    "for TRACE_STATUS done", state.count);
        return RBM_ERROR_BUSY;
    }
    if (state.count == 0)
        return RBM_OK;

    *entries = calloc(state.count, sizeof **entries);
    batch = rbm_batch_new(bridge);
    if (*entries == NULL || batch == NULL) {
        free(*entries);
        *entries = NULL;
        rbm_batch_free(batch);
        bridge_fail(bridge, "out of memory for %u trace entries", state.count);
        return RBM_ERROR_SYSTEM;
    }
    rbm_queue_trace_read(batch, *entries, state.count);
    result = rbm_run(batch);
    rbm_batch_free(batch);
    if (result != RBM_OK) {
        free(*entries);
        *entries = NULL;
        return result;
    }
    *count = state.count;
    return RBM_OK;
}

void rbm_trace_decode(uint64_t entry, uint32_t *time_base, struct rbm_trace_event *event)
{
    uint32_t data = (uint32_t)entry;

    memset(event, 0, sizeof *event);
    event->kind = (unsigned)(entry >> 32) & 0xFu;
    event->data = data;

    switch (event->kind) {
    case 0:
    case 1:
        event->code = data >> 30;
        event->completion_valid = (data >> 29) & 1u;
        event->abort_previous = (data >> 28) & 1u;
        event->connection = (data >> 16) & 0xFFFu;
        event->buffer = data & 0x7FFFu;
        break;
    case 2:
    case 3:
        event->status = data >> 29;
        event->last = (data >> 28) & 1u;
        event->connection = (data >> 16) & 0xFFFu;
        event->first = (data >> 15) & 1u;
        event->buffer = data & 0x7FFFu;
        break;
    case 4:
    case 5:
        event->connection = (data >> 16) & 0xFFFu;
        event->limit = data & 0xFFFFu;
        break;
    case 6:
    case 7:
        event->handle = data;
        event->buffer = data & 0x7FFFu;
        break;
    case 8:
        event->reason = data >> 30;
        event->handle = data & 0x3FFFFFFFu;
        break;
    case 9:
        event->connection = (data >> 16) & 0xFFFu;
        event->window = data & 0x7FFFu;
        break;
    case RBM_TRACE_KIND_LOST:
        event->lost = data & 0xFFFFu;
        break;
    case RBM_TRACE_KIND_TIME:
        *time_base = data;
        break;
    default:
        break;
    }
    event->time_base = *time_base;
}

int rbm_trace_format(const struct rbm_trace_event *event, char *text, size_t size)
{
    static const char *codes[4] = { "GRANT", "RETRY", "DROP", "code3" };
    static const char *statuses[8] = { "ok", "aborted", "port-down", "frame-lost",
                                       "status4", "status5", "status6", "status7" };
    static const char *reasons[4] = { "reason0", "malformed", "not-granted", "stale" };
    unsigned port = event->kind & 1u;

    switch (event->kind) {
    case 0:
    case 1:
        return snprintf(text, size, "%10u  response    port %u %-5s connection %4u buffer %5u%s%s",
                        event->time_base, port, codes[event->code], event->connection,
                        event->buffer, event->completion_valid ? " completion" : "",
                        event->abort_previous ? " abort-previous" : "");
    case 2:
    case 3:
        return snprintf(text, size, "%10u  completion  port %u %-10s connection %4u buffer %5u%s%s",
                        event->time_base, port, statuses[event->status], event->connection,
                        event->buffer, event->first ? " first" : "", event->last ? " last" : "");
    case 4:
    case 5:
        return snprintf(text, size, "%10u  credit      port %u connection %4u limit %5u",
                        event->time_base, port, event->connection, event->limit);
    case 6:
    case 7:
        return snprintf(text, size, "%10u  return      emulator %u handle 0x%08x (generation %u buffer %u)",
                        event->time_base, port, event->handle, event->handle >> 16, event->buffer);
    case 8:
        return snprintf(text, size, "%10u  reject      %-11s handle bits 0x%08x", event->time_base,
                        reasons[event->reason], event->handle);
    case 9:
        return snprintf(text, size, "%10u  refused     connection %4u window %5u", event->time_base,
                        event->connection, event->window);
    case RBM_TRACE_KIND_TRIGGER:
        return snprintf(text, size, "%10u  trigger     at cycle %u", event->time_base, event->data);
    case RBM_TRACE_KIND_LOST:
        return snprintf(text, size, "%10u  lost        %u events", event->time_base, event->lost);
    case RBM_TRACE_KIND_TIME:
        return snprintf(text, size, "%10u  time", event->time_base);
    default:
        return snprintf(text, size, "%10u  kind %u      data 0x%08x", event->time_base, event->kind,
                        event->data);
    }
}

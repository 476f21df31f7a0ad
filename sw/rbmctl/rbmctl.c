/* rbmctl */
#include <ctype.h>
#include <errno.h>
#include <signal.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <strings.h>

#include "rbm.h"

static const char usage_text[] =
    "usage: rbmctl [--bridge TRANSPORT | --via PATH] [--stats] [--resync] COMMAND ...\n"
    "\n"
    "  TRANSPORT is sim:PATH or dev:PATH (default $RBM_BRIDGE); --via PATH goes\n"
    "  through rbm-consume's control socket.\n"
    "\n"
    "  status\n"
    "  counters\n"
    "  snapshot\n"
    "  conn write RANGE [enable=0|1] [port=P|spread] [consumer=C|spread] [window=W]\n"
    "  conn read RANGE\n"
    "  conn read-clear RANGE\n"
    "  high-water dump [RANGE]\n"
    "  high-water clear\n"
    "  ring cq K SIZE_LOG2 | ring rr R SIZE_LOG2 | ring off cq|rr N | ring show\n"
    "  reg read NAME|ADDRESS | reg write NAME|ADDRESS VALUE | reg list\n"
    "  mem read ADDRESS COUNT | mem write ADDRESS WORD...\n"
    "  mdio read PORT PHY REG | mdio write PORT PHY REG VALUE\n"
    "  reset core | reset usb | reset assert|release mem|rx0|rx1|tx0|tx1\n"
    "  emulator E [enable=] [inject=] [delay=] [span=] [duplicates=] [stale=]\n"
    "             [malformed=] [seed=]\n"
    "  trace arm [select=] [post=] [sources=] [filter-sources=] [filter-mask=]\n"
    "            [filter-value=] [match-source=] [match-mask=] [match-value=]\n"
    "  trace stop | trace status | trace upload [raw]\n"
    "  resync\n"
    "  clocks\n"
    "  selftest [--phy-addresses A,B] [--memory all|none|BASE:BYTES]\n"
    "  rgmii-sweep PORT PHY REG:HIGH:LOW|MMD.REG:HIGH:LOW [--dwell-us N] [--min-frames N]\n"
    "\n"
    "  RANGE is N or FIRST-LAST; numbers may be decimal or 0x hex.\n";

static const char *program = "rbmctl";

static void stop(int status, const char *ending, const char *format, va_list arguments)
    __attribute__((format(printf, 3, 0), noreturn));

static void stop(int status, const char *ending, const char *format, va_list arguments)
{
    fprintf(stderr, "%s: ", program);
    vfprintf(stderr, format, arguments);
    fputs(ending, stderr);
    exit(status);
}

static void fail(const char *format, ...) __attribute__((format(printf, 1, 2), noreturn));

static void fail(const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    stop(1, "\n", format, arguments);
}

/* A bad option or argument of the newer commands exits with 2 */
static void bad_option(const char *format, ...) __attribute__((format(printf, 1, 2), noreturn));

static void bad_option(const char *format, ...)
{
    va_list arguments;

    va_start(arguments, format);
    stop(2, " (see rbmctl --help)\n", format, arguments);
}

static void usage(void) __attribute__((noreturn));

static void usage(void)
{
    fputs(usage_text, stderr);
    exit(2);
}

/* Stop on a library failure with its own text */
static void check(struct rbm *bridge, int result, const char *what)
{
    if (result != RBM_OK)
        fail("%s failed (%s): %s", what, rbm_result_name(result), rbm_error_text(bridge));
}

/* Arguments */

/* Decimal or 0x hex. The base is given, because base 0 would read a leading zero as octal. */
static bool parse_number(const char *text, uint32_t largest, uint32_t *value)
{
    bool hex = text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
    const char *digits = hex ? text + 2 : text;
    char *end;
    unsigned long long parsed;

    if (hex ? !isxdigit((unsigned char)*digits) : !isdigit((unsigned char)*digits))
        return false;
    errno = 0;
    parsed = strtoull(digits, &end, hex ? 16 : 10);
    if (errno != 0 || *end != '\0' || parsed > largest)
        return false;
    *value = (uint32_t)parsed;
    return true;
}

static uint32_t number(const char *text, uint32_t largest, const char *what)
{
    uint32_t value = 0;

    if (!parse_number(text, largest, &value))
        fail("%s '%s' is not a number from 0 to %u", what, text, largest);
    return value;
}

static uint32_t option_number(const char *text, uint32_t largest, const char *what)
{
    uint32_t value = 0;

    if (text == NULL || !parse_number(text, largest, &value))
        bad_option("%s '%s' is not a number from 0 to %u", what, text ? text : "", largest);
    return value;
}

static void range(const char *text, unsigned *first, unsigned *last)
{
    char copy[64];
    char *dash;

    snprintf(copy, sizeof copy, "%s", text);
    dash = strchr(copy, '-');
    if (dash != NULL) {
        *dash = '\0';
        *first = number(copy, RBM_CONNECTIONS - 1, "first connection");
        *last = number(dash + 1, RBM_CONNECTIONS - 1, "last connection");
    } else {
        *first = *last = number(copy, RBM_CONNECTIONS - 1, "connection");
    }
    if (*last < *first)
        fail("range %s runs backwards", text);
}

/* key=value arguments; returns the value or NULL */
static const char *option(const char *argument, const char *key)
{
    size_t length = strlen(key);

    if (strncmp(argument, key, length) == 0 && argument[length] == '=')
        return argument + length + 1;
    return NULL;
}

static uint16_t register_address(const char *text)
{
    const struct rbm_register_info *info = rbm_register_find(text);

    if (info != NULL)
        return info->address;
    if (text[0] >= '0' && text[0] <= '9')
        return (uint16_t)number(text, 0xFFFF, "register address");
    fail("no register named %s (see rbmctl reg list)", text);
}

static void need(int argc, int count, const char *command)
{
    if (argc < count)
        fail("%s needs more arguments (see rbmctl --help)", command);
}

/* Commands */

/* Name each set bit of PORTp_LINK, in bit order */
static void print_link(unsigned port, uint32_t link)
{
    static const char *const names[] = {"up", "down", "abort done"};
    bool any = false;

    printf("port%u_link = ", port);
    for (unsigned bit = 0; bit < 3; bit++) {
        if (!(link & (1u << bit)))
            continue;
        printf("%s%s", any ? ", " : "", names[bit]);
        any = true;
    }
    printf("%s\n", any ? "" : "none");
}

static void show_status(struct rbm *bridge)
{
    struct rbm_status status;
    uint32_t free_total = 0;
    uint32_t inflight_total = 0;

    check(bridge, rbm_read_status(bridge, &status), "status");
    check(bridge, rbm_snapshot(bridge, &free_total, &inflight_total), "snapshot");
    printf("id = 0x%08x%s\n", status.id, status.id == RBM_ID_VALUE ? "" : " (not the block's ID)");
    printf("ready = %d\n", status.ready);
    printf("high_water_clear_busy = %d\n", status.high_water_busy);
    printf("scan_busy = %d %d\n", status.scan_busy[0], status.scan_busy[1]);
    printf("pll_locked = %d\n", status.pll_locked);
    printf("resets_asserted = 0x%02x\n", status.reset_status & 0x7Fu);
    printf("memory_fault = %d\n", status.memory_fault);
    for (unsigned p = 0; p < 2; p++)
        print_link(p, status.port_link[p]);
    printf("core_resets = %u\n", status.core_resets);
    printf("free_total = %u\n", free_total);
    printf("inflight_total = %u\n", inflight_total);
}

static void show_counters(struct rbm *bridge)
{
    struct rbm_counters counters;

    check(bridge, rbm_read_counters(bridge, &counters), "counters");
    for (size_t i = 0; i < RBM_COUNTERS; i++)
        printf("%s = %u\n", rbm_counter_name((enum rbm_counter)i), counters.value[i]);
}

static void show_snapshot(struct rbm *bridge)
{
    uint32_t free_total = 0;
    uint32_t inflight_total = 0;

    check(bridge, rbm_snapshot(bridge, &free_total, &inflight_total), "snapshot");
    printf("free_total = %u\n", free_total);
    printf("inflight_total = %u\n", inflight_total);
    printf("sum = %u\n", free_total + inflight_total);
}

static void print_state(unsigned connection, const struct rbm_conn_state *state)
{
    printf("connection = %u enable = %d port = %u consumer = %u window = %u expected = %u "
           "limit = %u outstanding = %u high_water = %u open = %d message = %u next_index = %u "
           "pending = %d\n",
           connection, state->enable, state->port, state->consumer, state->window,
           state->expected, state->limit, state->outstanding, state->high_water, state->open,
           state->message, state->next_index, state->pending);
}

static void conn_command(struct rbm *bridge, int argc, char **argv)
{
    unsigned first;
    unsigned last;
    size_t count;

    need(argc, 2, "conn");
    range(argv[1], &first, &last);
    count = last - first + 1;

    if (strcmp(argv[0], "write") == 0) {
        struct rbm_conn_config *configs = calloc(count, sizeof *configs);
        bool *refused = calloc(count, sizeof *refused);
        bool enable = true;
        int port = 0;
        int consumer = 0;
        unsigned window = 0;
        size_t refusals = 0;

        if (configs == NULL || refused == NULL)
            fail("out of memory");
        for (int i = 2; i < argc; i++) {
            const char *value;
            if ((value = option(argv[i], "enable")) != NULL)
                enable = number(value, 1, "enable") != 0;
            else if ((value = option(argv[i], "port")) != NULL)
                port = strcmp(value, "spread") == 0 ? -1 : (int)number(value, 1, "port");
            else if ((value = option(argv[i], "consumer")) != NULL)
                consumer = strcmp(value, "spread") == 0 ? -1 : (int)number(value, 3, "consumer");
            else if ((value = option(argv[i], "window")) != NULL)
                window = number(value, 32767, "window");
            else
                fail("unknown conn write setting '%s'", argv[i]);
        }
        for (size_t i = 0; i < count; i++) {
            unsigned connection = first + (unsigned)i;
            configs[i].enable = enable;
            configs[i].port = port < 0 ? connection % 2 : (unsigned)port;
            configs[i].consumer = consumer < 0 ? connection % 4 : (unsigned)consumer;
            configs[i].window = window;
        }
        check(bridge, rbm_conn_write_range(bridge, first, count, configs, refused), "conn write");
        for (size_t i = 0; i < count; i++) {
            if (refused[i]) {
                printf("refused = %zu\n", first + i);
                refusals++;
            }
        }
        printf("written = %zu\n", count - refusals);
        printf("refused_total = %zu\n", refusals);
        free(configs);
        free(refused);
        if (refusals > 0)
            exit(1);
        return;
    }

    if (strcmp(argv[0], "read") == 0 || strcmp(argv[0], "read-clear") == 0) {
        struct rbm_conn_state *states = calloc(count, sizeof *states);
        bool clear = strcmp(argv[0], "read-clear") == 0;

        if (states == NULL)
            fail("out of memory");
        if (argc > 2)
            fail("conn %s takes only a range", argv[0]);
        if (clear)
            check(bridge, rbm_conn_read_clear_range(bridge, first, count, states), "conn read-clear");
        else
            check(bridge, rbm_conn_read_range(bridge, first, count, states), "conn read");
        for (size_t i = 0; i < count; i++)
            print_state(first + (unsigned)i, &states[i]);
        free(states);
        return;
    }
    fail("unknown conn command '%s'", argv[0]);
}

static void high_water_command(struct rbm *bridge, int argc, char **argv)
{
    if (strcmp(argv[0], "clear") == 0) {
        check(bridge, rbm_high_water_clear(bridge), "high-water clear");
        printf("high_water_clear = done\n");
        return;
    }
    if (strcmp(argv[0], "dump") == 0) {
        unsigned first = 0;
        unsigned last = RBM_CONNECTIONS - 1;
        struct rbm_conn_state *states;
        size_t count;

        if (argc > 1)
            range(argv[1], &first, &last);
        count = last - first + 1;
        states = calloc(count, sizeof *states);
        if (states == NULL)
            fail("out of memory");
        check(bridge, rbm_conn_read_range(bridge, first, count, states), "high-water dump");
        printf("connection,high_water,outstanding\n");
        for (size_t i = 0; i < count; i++)
            printf("%zu,%u,%u\n", first + i, states[i].high_water, states[i].outstanding);
        free(states);
        return;
    }
    fail("unknown high-water command '%s'", argv[0]);
}

static void ring_command(struct rbm *bridge, int argc, char **argv)
{
    if (strcmp(argv[0], "cq") == 0 || strcmp(argv[0], "rr") == 0) {
        bool completion = argv[0][0] == 'c';
        unsigned ring;
        unsigned size_log2;

        need(argc, 3, "ring");
        ring = number(argv[1], completion ? 3 : 2, "ring");
        size_log2 = number(argv[2], completion ? 16 : 15, "size log2");
        if (completion)
            check(bridge, rbm_cq_setup(bridge, ring, size_log2), "completion ring setup");
        else
            check(bridge, rbm_rr_setup(bridge, ring, size_log2), "return ring setup");
        printf("%s%u = enabled, %u entries%s\n", completion ? "cq" : "rr", ring, 1u << size_log2,
               completion ? ", ready" : "");
        return;
    }
    if (strcmp(argv[0], "off") == 0) {
        unsigned ring;
        need(argc, 3, "ring off");
        if (strcmp(argv[1], "cq") == 0) {
            ring = number(argv[2], 3, "ring");
            check(bridge, rbm_cq_disable(bridge, ring), "completion ring disable");
        } else if (strcmp(argv[1], "rr") == 0) {
            ring = number(argv[2], 2, "ring");
            check(bridge, rbm_rr_disable(bridge, ring), "return ring disable");
        } else {
            fail("ring off takes cq or rr");
        }
        printf("%s%u = disabled\n", argv[1], ring);
        return;
    }
    if (strcmp(argv[0], "show") == 0) {
        struct rbm_batch *batch = rbm_batch_new(bridge);
        uint32_t cq[4][4];
        uint32_t rr[3][3];
        if (batch == NULL)
            fail("out of memory");
        for (unsigned k = 0; k < 4; k++) {
            rbm_queue_read(batch, RBM_CQ_CONTROL(k), &cq[k][0]);
            rbm_queue_read(batch, RBM_CQ_STATUS(k), &cq[k][1]);
            rbm_queue_read(batch, RBM_CQ_PRODUCER(k), &cq[k][2]);
            rbm_queue_read(batch, RBM_CQ_CONSUMER(k), &cq[k][3]);
        }
        for (unsigned r = 0; r < 3; r++) {
            rbm_queue_read(batch, RBM_RR_CONTROL(r), &rr[r][0]);
            rbm_queue_read(batch, RBM_RR_PRODUCER(r), &rr[r][1]);
            rbm_queue_read(batch, RBM_RR_CONSUMER(r), &rr[r][2]);
        }
        check(bridge, rbm_run(batch), "ring show");
        rbm_batch_free(batch);
        for (unsigned k = 0; k < 4; k++)
            printf("cq%u = enable %u size_log2 %u ready %u full %u producer %u consumer %u\n", k,
                   cq[k][0] & 1u, (cq[k][0] >> 16) & 0x1Fu, cq[k][1] & 1u, (cq[k][1] >> 1) & 1u,
                   cq[k][2], cq[k][3]);
        for (unsigned r = 0; r < 3; r++)
            printf("rr%u = enable %u size_log2 %u producer %u consumer %u\n", r, rr[r][0] & 1u,
                   (rr[r][0] >> 16) & 0x1Fu, rr[r][1], rr[r][2]);
        return;
    }
    fail("unknown ring command '%s'", argv[0]);
}

static void register_command(struct rbm *bridge, int argc, char **argv)
{
    if (strcmp(argv[0], "list") == 0) {
        static const char *access[] = { "RO", "RW", "WO", "RO counter" };
        for (size_t i = 0; i < rbm_register_count(); i++) {
            const struct rbm_register_info *info = rbm_register_at(i);
            printf("0x%04x %-24s %s\n", info->address, info->name, access[info->access]);
        }
        return;
    }
    if (strcmp(argv[0], "read") == 0) {
        struct rbm_batch *batch = rbm_batch_new(bridge);
        uint16_t address;
        const struct rbm_register_info *info;
        uint32_t value = 0;

        need(argc, 2, "reg read");
        address = register_address(argv[1]);
        info = rbm_register_by_address(address);
        if (batch == NULL)
            fail("out of memory");
        rbm_queue_read(batch, address, &value);
        check(bridge, rbm_run(batch), "register read");
        rbm_batch_free(batch);
        printf("%s = 0x%08x (%u)\n", info ? info->name : argv[1], value, value);
        return;
    }
    if (strcmp(argv[0], "write") == 0) {
        struct rbm_batch *batch = rbm_batch_new(bridge);
        uint16_t address;
        uint32_t value;

        need(argc, 3, "reg write");
        address = register_address(argv[1]);
        value = number(argv[2], 0xFFFFFFFFu, "value");
        if (batch == NULL)
            fail("out of memory");
        rbm_queue_write(batch, address, value);
        check(bridge, rbm_run(batch), "register write");
        rbm_batch_free(batch);
        printf("written = 0x%04x 0x%08x\n", address, value);
        return;
    }
    fail("unknown reg command '%s'", argv[0]);
}

static void memory_command(struct rbm *bridge, int argc, char **argv)
{
    struct rbm_batch *batch = rbm_batch_new(bridge);
    uint32_t address;

    if (batch == NULL)
        fail("out of memory");
    need(argc, 3, "mem");
    address = number(argv[1], RBM_MEMORY_BYTES - 4, "byte address");

    if (strcmp(argv[0], "read") == 0) {
        uint32_t count = number(argv[2], RBM_MEMORY_BYTES / 4, "word count");
        uint32_t *words = calloc(count ? count : 1, sizeof *words);
        if (words == NULL)
            fail("out of memory");
        rbm_queue_memory_read(batch, address, words, count);
        check(bridge, rbm_run(batch), "memory read");
        for (uint32_t i = 0; i < count; i++)
            printf("%s%08x%s", i % 8 == 0 ? "" : " ", words[i],
                   i % 8 == 7 || i + 1 == count ? "\n" : "");
        free(words);
    } else if (strcmp(argv[0], "write") == 0) {
        size_t count = (size_t)argc - 2;
        uint32_t *words = calloc(count, sizeof *words);
        if (words == NULL)
            fail("out of memory");
        for (size_t i = 0; i < count; i++)
            words[i] = number(argv[2 + i], 0xFFFFFFFFu, "word");
        rbm_queue_memory_write(batch, address, words, count);
        check(bridge, rbm_run(batch), "memory write");
        printf("written = %zu words at 0x%07x\n", count, address);
        free(words);
    } else {
        fail("unknown mem command '%s'", argv[0]);
    }
    rbm_batch_free(batch);
}

static void mdio_command(struct rbm *bridge, int argc, char **argv)
{
    unsigned port;
    unsigned phy;
    unsigned reg;

    need(argc, 4, "mdio");
    port = number(argv[1], 1, "port");
    phy = number(argv[2], 31, "PHY address");
    reg = number(argv[3], 31, "PHY register");
    if (strcmp(argv[0], "read") == 0) {
        uint16_t value = 0;
        check(bridge, rbm_mdio_read(bridge, port, phy, reg, &value), "mdio read");
        printf("mdio_%u_%u_%u = 0x%04x\n", port, phy, reg, value);
    } else if (strcmp(argv[0], "write") == 0) {
        need(argc, 5, "mdio write");
        check(bridge, rbm_mdio_write(bridge, port, phy, reg,
                                     (uint16_t)number(argv[4], 0xFFFF, "value")), "mdio write");
        printf("mdio_%u_%u_%u = written\n", port, phy, reg);
    } else {
        fail("unknown mdio command '%s'", argv[0]);
    }
}

static void reset_command(struct rbm *bridge, int argc, char **argv)
{
    static const char *domains[] = { "", "mem", "rx0", "rx1", "tx0", "tx1" };

    if (strcmp(argv[0], "core") == 0) {
        check(bridge, rbm_reset_core(bridge), "core reset");
        printf("core_reset = done, ready\n");
        printf("dropped = %u\n", rbm_last_dropped(bridge));
        return;
    }
    if (strcmp(argv[0], "usb") == 0) {
        check(bridge, rbm_reset_usb(bridge), "usb reset");
        printf("usb_reset = done\n");
        printf("dropped = %u\n", rbm_last_dropped(bridge));
        return;
    }
    if (strcmp(argv[0], "assert") == 0 || strcmp(argv[0], "release") == 0) {
        need(argc, 2, "reset assert|release");
        for (int d = RBM_DOMAIN_MEM; d <= RBM_DOMAIN_TX1; d++) {
            if (strcasecmp(argv[1], domains[d]) == 0) {
                bool asserted = argv[0][0] == 'a';
                check(bridge, rbm_reset_domain(bridge, (enum rbm_domain)d, asserted), "reset");
                printf("reset_%s = %s\n", domains[d], asserted ? "asserted" : "released");
                return;
            }
        }
        fail("reset domain '%s' is not mem, rx0, rx1, tx0 or tx1", argv[1]);
    }
    fail("unknown reset command '%s'", argv[0]);
}

static void emulator_command(struct rbm *bridge, int argc, char **argv)
{
    struct rbm_emulator_settings settings;
    struct rbm_emulator_counts counts;
    unsigned emulator = number(argv[0], 1, "emulator");

    check(bridge, rbm_emulator_read(bridge, emulator, &settings, NULL), "emulator read");
    if (argc > 1) {
        for (int i = 1; i < argc; i++) {
            const char *value;
            if ((value = option(argv[i], "enable")) != NULL)
                settings.enable = number(value, 1, "enable");
            else if ((value = option(argv[i], "inject")) != NULL)
                settings.inject = number(value, 1, "inject");
            else if ((value = option(argv[i], "delay")) != NULL)
                settings.delay = (uint16_t)number(value, 0xFFFF, "delay");
            else if ((value = option(argv[i], "span")) != NULL)
                settings.delay_span = (uint16_t)number(value, 0xFFFF, "span");
            else if ((value = option(argv[i], "duplicates")) != NULL)
                settings.duplicates = (uint8_t)number(value, 255, "duplicates");
            else if ((value = option(argv[i], "stale")) != NULL)
                settings.stale = (uint8_t)number(value, 255, "stale");
            else if ((value = option(argv[i], "malformed")) != NULL)
                settings.malformed = (uint8_t)number(value, 255, "malformed");
            else if ((value = option(argv[i], "seed")) != NULL)
                settings.seed = number(value, 0xFFFFFFFFu, "seed");
            else
                fail("unknown emulator setting '%s'", argv[i]);
        }
        check(bridge, rbm_emulator_write(bridge, emulator, &settings), "emulator write");
    }
    check(bridge, rbm_emulator_read(bridge, emulator, &settings, &counts), "emulator read");
    printf("emulator = %u\n", emulator);
    printf("enable = %d\ninject = %d\n", settings.enable, settings.inject);
    printf("delay = %u\nspan = %u\n", settings.delay, settings.delay_span);
    printf("duplicates = %u\nstale = %u\nmalformed = %u\n", settings.duplicates, settings.stale,
           settings.malformed);
    printf("seed = 0x%08x\n", settings.seed);
    printf("returned = %u\nduplicates_written = %u\nstale_written = %u\nmalformed_written = %u\n"
           "completions_read = %u\n",
           counts.returned, counts.duplicates, counts.stale, counts.malformed, counts.completions);
}

static void trace_command(struct rbm *bridge, int argc, char **argv)
{
    if (strcmp(argv[0], "arm") == 0) {
        struct rbm_trace_settings settings = {
            .select = 8, .post_trigger = 6144, .source_enable = 0x3FF
        };
        for (int i = 1; i < argc; i++) {
            const char *value;
            if ((value = option(argv[i], "select")) != NULL)
                settings.select = number(value, 15, "select");
            else if ((value = option(argv[i], "post")) != NULL)
                settings.post_trigger = number(value, RBM_TRACE_DEPTH, "post-trigger");
            else if ((value = option(argv[i], "sources")) != NULL)
                settings.source_enable = number(value, 0x3FF, "sources");
            else if ((value = option(argv[i], "filter-sources")) != NULL)
                settings.filter_sources = number(value, 0x3FF, "filter sources");
            else if ((value = option(argv[i], "filter-mask")) != NULL)
                settings.filter_mask = number(value, 0xFFFFFFFFu, "filter mask");
            else if ((value = option(argv[i], "filter-value")) != NULL)
                settings.filter_value = number(value, 0xFFFFFFFFu, "filter value");
            else if ((value = option(argv[i], "match-source")) != NULL)
                settings.match_source = number(value, 15, "match source");
            else if ((value = option(argv[i], "match-mask")) != NULL)
                settings.match_mask = number(value, 0xFFFFFFFFu, "match mask");
            else if ((value = option(argv[i], "match-value")) != NULL)
                settings.match_value = number(value, 0xFFFFFFFFu, "match value");
            else
                fail("unknown trace setting '%s'", argv[i]);
        }
        check(bridge, rbm_trace_arm(bridge, &settings), "trace arm");
        printf("trace = armed, select %u, post-trigger %u\n", settings.select, settings.post_trigger);
        return;
    }
    if (strcmp(argv[0], "stop") == 0) {
        check(bridge, rbm_trace_stop(bridge), "trace stop");
        printf("trace = stopped\n");
        return;
    }
    if (strcmp(argv[0], "status") == 0) {
        struct rbm_trace_state state;
        check(bridge, rbm_trace_state(bridge, &state), "trace status");
        printf("capturing = %d\nselect = %u\ntriggered = %d\ndone = %d\ncount = %u\n",
               state.capturing, state.select, state.triggered, state.done, state.count);
        return;
    }
    if (strcmp(argv[0], "upload") == 0) {
        uint64_t *entries = NULL;
        size_t count = 0;
        uint32_t time_base = 0;
        bool raw = argc > 1 && strcmp(argv[1], "raw") == 0;
        char line[200];

        check(bridge, rbm_trace_upload(bridge, &entries, &count), "trace upload");
        for (size_t i = 0; i < count; i++) {
            struct rbm_trace_event event;
            rbm_trace_decode(entries[i], &time_base, &event);
            rbm_trace_format(&event, line, sizeof line);
            if (raw)
                printf("%09llx  %s\n", (unsigned long long)entries[i], line);
            else
                printf("%s\n", line);
        }
        printf("entries = %zu\n", count);
        free(entries);
        return;
    }
    fail("unknown trace command '%s'", argv[0]);
}

static double clock_difference(const struct rbm_clocks *clocks, enum rbm_clock clock)
{
    double nominal = rbm_clock_nominal(clock);

    return ((double)clocks->count[clock] - nominal) * 100.0 / nominal;
}

static void show_clocks(struct rbm *bridge)
{
    struct rbm_clocks clocks;

    check(bridge, rbm_clocks_measure(bridge, &clocks), "clocks");
    printf("windows = %u\n", clocks.windows);
    for (unsigned i = 0; i < RBM_CLOCKS; i++)
        printf("%s = %u nominal %u %+.2f%%%s\n", rbm_clock_name((enum rbm_clock)i),
               clocks.count[i], rbm_clock_nominal((enum rbm_clock)i),
               clock_difference(&clocks, (enum rbm_clock)i), clocks.stopped[i] ? " stopped" : "");
}

/* Split "A:B" or "A,B" into two numbers */
static void number_pair(const char *text, char mark, uint32_t largest, uint32_t *first,
                        uint32_t *second, const char *what)
{
    char copy[64];
    char *split;

    snprintf(copy, sizeof copy, "%s", text);
    split = strchr(copy, mark);
    if (split == NULL)
        bad_option("%s '%s' is not two numbers split by '%c'", what, text, mark);
    *split = '\0';
    *first = option_number(copy, largest, what);
    *second = option_number(split + 1, largest, what);
}

static void selftest_options(int argc, char **argv, struct rbm_selftest_options *options)
{
    rbm_selftest_defaults(options);
    for (int i = 0; i < argc; i++) {
        const char *value = i + 1 < argc ? argv[i + 1] : NULL;
        if (strcmp(argv[i], "--phy-addresses") == 0 && value != NULL) {
            number_pair(value, ',', 31, &options->phy_address[0], &options->phy_address[1],
                        "PHY addresses");
        } else if (strcmp(argv[i], "--memory") == 0 && value != NULL) {
            if (strcmp(value, "none") == 0) {
                options->pattern = false;
            } else if (strcmp(value, "all") != 0) {
                number_pair(value, ':', RBM_MEMORY_BYTES, &options->pattern_base,
                            &options->pattern_bytes, "memory range");
                if (options->pattern_base % 256 != 0 || options->pattern_bytes % 256 != 0 ||
                    options->pattern_bytes == 0 ||
                    options->pattern_base + options->pattern_bytes > RBM_MEMORY_BYTES)
                    bad_option("memory range %s is not BASE:BYTES in multiples of 256 within "
                               "the 128 MB", value);
            }
        } else {
            bad_option("unknown selftest option '%s'", argv[i]);
        }
        i++;
    }
}

static volatile sig_atomic_t stop_signal;

/* The first SIGINT or SIGTERM stops the self-test, which then releases the receive domains. A
   second one ends rbmctl at once, for a bridge that no longer answers. */
static void on_stop(int signal_number)
{
    if (stop_signal != 0) {
        signal(signal_number, SIG_DFL);
        raise(signal_number);
        return;
    }
    stop_signal = signal_number;
    rbm_selftest_stop(signal_number);
}

static int selftest_command(struct rbm *bridge, const struct rbm_selftest_options *options)
{
    struct rbm_selftest_report report;
    struct sigaction action;
    int result;

    memset(&action, 0, sizeof action);
    sigemptyset(&action.sa_mask);
    action.sa_flags = SA_RESTART;
    action.sa_handler = on_stop;
    sigaction(SIGINT, &action, NULL);
    sigaction(SIGTERM, &action, NULL);
    result = rbm_selftest(bridge, options, &report);

    if (result == RBM_ERROR_REFUSED && report.refusal[0] != '\0') {
        printf("selftest = refused: %s\n", report.refusal);
        return 1;
    }
    for (unsigned i = 0; i < RBM_SELFTEST_CHECKS; i++) {
        const struct rbm_selftest_check *entry = &report.checks[i];
        bool explained = entry->result == RBM_CHECK_FAIL || entry->result == RBM_CHECK_SKIPPED;
        printf("%s = %s%s%s\n", entry->name, rbm_check_result_name(entry->result),
               explained ? ": " : "", explained ? entry->message : "");
    }
    if (result != RBM_OK) {
        printf("selftest = error: %s\n", rbm_error_text(bridge));
        fflush(stdout);
        check(bridge, result, "selftest");
    }
    printf("selftest = %s\n", report.passed ? "pass" : "fail");
    return report.passed ? 0 : 1;
}

static void sweep_options(int argc, char **argv, struct rbm_sweep_options *options)
{
    int positional = 0;

    *options = (struct rbm_sweep_options){ .dwell_ns = 100000000ull, .min_frames = 16 };
    for (int i = 0; i < argc; i++) {
        const char *value = i + 1 < argc ? argv[i + 1] : NULL;
        if (strcmp(argv[i], "--dwell-us") == 0) {
            options->dwell_ns = 1000ull * option_number(value, 0xFFFFFFFFu, "dwell");
            i++;
        } else if (strcmp(argv[i], "--min-frames") == 0) {
            options->min_frames = option_number(value, 0xFFFFFFFFu, "minimum frames");
            i++;
        } else if (positional == 0) {
            options->port = option_number(argv[i], 1, "port");
            positional++;
        } else if (positional == 1) {
            options->phy = option_number(argv[i], 31, "PHY address");
            positional++;
        } else if (positional == 2) {
            if (rbm_sweep_field_parse(argv[i], &options->field) != RBM_OK)
                bad_option("field '%s' is not REG:HIGH:LOW or MMD.REG:HIGH:LOW, at most 8 bits "
                           "wide", argv[i]);
            positional++;
        } else {
            bad_option("unknown rgmii-sweep argument '%s'", argv[i]);
        }
    }
    if (positional < 3)
        bad_option("rgmii-sweep needs PORT PHY FIELD");
}

static int sweep_command(struct rbm *bridge, const struct rbm_sweep_options *options)
{
    struct rbm_sweep_result result;
    int status = rbm_rgmii_sweep(bridge, options, &result);

    /* print the steps measured, also when the sweep failed */
    if (status == RBM_OK || result.count > 0) {
        printf("# value good bad\n");
        for (size_t i = 0; i < result.count; i++)
            printf("%u %u %u\n", result.steps[i].value, result.steps[i].good, result.steps[i].bad);
    }
    fflush(stdout);
    check(bridge, status, "rgmii-sweep");
    if (!result.found) {
        printf("window = none\n");
        return 1;
    }
    printf("window = %u-%u\n", result.first, result.last);
    printf("centre = %u\n", result.centre);
    return 0;
}

int main(int argc, char **argv)
{
    const char *transport = getenv("RBM_BRIDGE");
    const char *via = NULL;
    bool stats = false;
    bool resync = false;
    struct rbm *bridge;
    int index = 1;
    int status = 0;

    while (index < argc && argv[index][0] == '-') {
        if (strcmp(argv[index], "--bridge") == 0 && index + 1 < argc) {
            transport = argv[++index];
        } else if (strcmp(argv[index], "--via") == 0 && index + 1 < argc) {
            via = argv[++index];
        } else if (strcmp(argv[index], "--stats") == 0) {
            stats = true;
        } else if (strcmp(argv[index], "--resync") == 0) {
            resync = true;
        } else if (strcmp(argv[index], "--help") == 0 || strcmp(argv[index], "-h") == 0) {
            fputs(usage_text, stdout);
            return 0;
        } else {
            fail("unknown option '%s' (see rbmctl --help)", argv[index]);
        }
        index++;
    }
    if (index >= argc)
        usage();

    /* the register list needs no device */
    if (strcmp(argv[index], "reg") == 0 && index + 1 < argc && strcmp(argv[index + 1], "list") == 0) {
        register_command(NULL, 1, argv + index + 1);
        return 0;
    }

    const char *command = argv[index];
    int rest = argc - index - 1;
    char **arguments = argv + index + 1;
    struct rbm_selftest_options selftest;
    struct rbm_sweep_options sweep;

    /* options of the newer commands are checked before the bridge is opened */
    if (strcmp(command, "clocks") == 0 && rest > 0)
        bad_option("clocks takes no arguments");
    if (strcmp(command, "selftest") == 0)
        selftest_options(rest, arguments, &selftest);
    if (strcmp(command, "rgmii-sweep") == 0)
        sweep_options(rest, arguments, &sweep);

    if (via != NULL) {
        bridge = rbm_open_control(via);
        if (bridge == NULL)
            fail("cannot reach rbm-consume at %s: %s", via, rbm_open_error());
    } else {
        if (transport == NULL)
            fail("no bridge given: use --bridge sim:PATH or dev:PATH, --via PATH, or set RBM_BRIDGE");
        bridge = rbm_open(transport);
        if (bridge == NULL)
            fail("cannot open bridge %s: %s", transport, rbm_open_error());
    }

    /* a client that stopped mid-batch can leave words behind */
    if (resync) {
        uint32_t dropped = 0;
        check(bridge, rbm_resync(bridge, &dropped), "resync");
        fprintf(stderr, "resync: dropped = %u\n", dropped);
    }

    if (strcmp(command, "status") == 0) {
        show_status(bridge);
    } else if (strcmp(command, "counters") == 0) {
        show_counters(bridge);
    } else if (strcmp(command, "snapshot") == 0) {
        show_snapshot(bridge);
    } else if (strcmp(command, "conn") == 0) {
        need(rest, 1, "conn");
        conn_command(bridge, rest, arguments);
    } else if (strcmp(command, "high-water") == 0) {
        need(rest, 1, "high-water");
        high_water_command(bridge, rest, arguments);
    } else if (strcmp(command, "ring") == 0) {
        need(rest, 1, "ring");
        ring_command(bridge, rest, arguments);
    } else if (strcmp(command, "reg") == 0) {
        need(rest, 1, "reg");
        register_command(bridge, rest, arguments);
    } else if (strcmp(command, "mem") == 0) {
        need(rest, 1, "mem");
        memory_command(bridge, rest, arguments);
    } else if (strcmp(command, "mdio") == 0) {
        need(rest, 1, "mdio");
        mdio_command(bridge, rest, arguments);
    } else if (strcmp(command, "reset") == 0) {
        need(rest, 1, "reset");
        reset_command(bridge, rest, arguments);
    } else if (strcmp(command, "emulator") == 0) {
        need(rest, 1, "emulator");
        emulator_command(bridge, rest, arguments);
    } else if (strcmp(command, "trace") == 0) {
        need(rest, 1, "trace");
        trace_command(bridge, rest, arguments);
    } else if (strcmp(command, "resync") == 0) {
        uint32_t dropped = 0;
        check(bridge, rbm_resync(bridge, &dropped), "resync");
        printf("dropped = %u\n", dropped);
    } else if (strcmp(command, "clocks") == 0) {
        show_clocks(bridge);
    } else if (strcmp(command, "selftest") == 0) {
        status = selftest_command(bridge, &selftest);
    } else if (strcmp(command, "rgmii-sweep") == 0) {
        status = sweep_command(bridge, &sweep);
    } else {
        fail("unknown command '%s' (see rbmctl --help)", command);
    }

    if (stats) {
        struct rbm_statistics statistics;
        rbm_get_statistics(bridge, &statistics);
        fprintf(stderr, "batches = %llu\nwords_sent = %llu\nwords_received = %llu\n"
                "stray_words = %llu\nresyncs = %llu\n",
                (unsigned long long)statistics.batches, (unsigned long long)statistics.words_sent,
                (unsigned long long)statistics.words_received,
                (unsigned long long)statistics.stray_words, (unsigned long long)statistics.resyncs);
    }
    rbm_close(bridge);
    return status;
}

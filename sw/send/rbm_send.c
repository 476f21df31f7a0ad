/* Segment sender */
#include <errno.h>
#include <getopt.h>
#include <inttypes.h>
#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "frame.h"
#include "rbm.h"
#include "rbm_socket.h"
#include "sender.h"

/* longest wait for a frame, so that signals are seen in good time */
#define WAIT_SLICE_NS 100000

/* preamble, FCS and inter-frame gap around every frame, at 8 ns a byte */
#define WIRE_OVERHEAD_BYTES 24
#define WIRE_BYTE_NS 8

struct options {
    const char *port;
    const char *log;
    double rate;
    double duration_ms;
    double drain_timeout_ms;
    double progress_ms;
    double credit_wait_ms;
    int drain;
};

static volatile sig_atomic_t stop_requested;
static volatile sig_atomic_t restart_requested;
static volatile sig_atomic_t pause_requested;
static volatile sig_atomic_t pause_came_last;

static void on_stop(int signal_number)
{
    (void)signal_number;
    if (stop_requested < 2)
        stop_requested++;
}

static void on_restart(int signal_number)
{
    (void)signal_number;
    restart_requested = 1;
    pause_came_last = 0;
}

static void on_pause(int signal_number)
{
    (void)signal_number;
    pause_requested = 1;
    pause_came_last = 1;
}

static void usage(FILE *stream)
{
    fprintf(stream,
            "usage: rbm-send --port sim:PATH|raw:IFNAME [options]\n"
            "  --connections FIRST-LAST   connections to use (0-4095)\n"
            "  --stride N                 every Nth connection of the range (1)\n"
            "  --messages N               messages per connection (0, no limit)\n"
            "  --total-messages N         messages in all (0, no limit)\n"
            "  --segments MIN[-MAX]       segments per message (1-4)\n"
            "  --length MIN[-MAX]         payload bytes per segment (30-256)\n"
            "  --window N                 window of every connection (0, learn it)\n"
            "  --rate FPS                 frames per second of transport time (0, no limit)\n"
            "  --duration MS              stop new messages after MS (0, no limit)\n"
            "  --sync-idle-us US          idle time before a sync (20)\n"
            "  --sync-repeat-us US        time between repeated syncs (1000)\n"
            "  --drain                    wait for every credit to come back\n"
            "  --drain-timeout MS         give up draining after MS (50)\n"
            "  --drop-last C:M            PHY drops the last segment of message M on C\n"
            "  --credit-wait MS           time to learn which connections are bound (2)\n"
            "  --seed N                   random seed (1)\n"
            "  --log FILE                 one line per data segment\n"
            "  --progress MS              progress line every MS (1)\n");
}

static int parse_unsigned(const char *text, unsigned long long maximum, unsigned long long *value)
{
    char *end;

    errno = 0;
    *value = strtoull(text, &end, 0);
    return errno == 0 && end != text && *end == '\0' && *value <= maximum && text[0] != '-' ? 0
                                                                                            : -1;
}

static int parse_range(const char *text, unsigned maximum, unsigned *low, unsigned *high)
{
    char first[32];
    const char *dash = strchr(text, '-');
    unsigned long long a;
    unsigned long long b;

    if (dash == NULL) {
        if (parse_unsigned(text, maximum, &a) != 0)
            return -1;
        *low = *high = (unsigned)a;
        return 0;
    }
    if ((size_t)(dash - text) >= sizeof first)
        return -1;
    memcpy(first, text, (size_t)(dash - text));
    first[dash - text] = '\0';
    if (parse_unsigned(first, maximum, &a) != 0 || parse_unsigned(dash + 1, maximum, &b) != 0 ||
        a > b)
        return -1;
    *low = (unsigned)a;
    *high = (unsigned)b;
    return 0;
}

static int parse_time(const char *text, double *value)
{
    char *end;

    errno = 0;
    *value = strtod(text, &end);
    return errno == 0 && end != text && *end == '\0' && *value >= 0 ? 0 : -1;
}

static int64_t ms_to_ns(double ms)
{
    return (int64_t)(ms * 1e6);
}

static int parse_options(int argc, char **argv, struct options *options,
                         struct sender_settings *settings)
{
    static const struct option long_options[] = {
        {"port", required_argument, NULL, 'p'},
        {"connections", required_argument, NULL, 'c'},
        {"stride", required_argument, NULL, 's'},
        {"messages", required_argument, NULL, 'm'},
        {"total-messages", required_argument, NULL, 'M'},
        {"segments", required_argument, NULL, 'g'},
        {"length", required_argument, NULL, 'l'},
        {"window", required_argument, NULL, 'w'},
        {"rate", required_argument, NULL, 'r'},
        {"duration", required_argument, NULL, 'd'},
        {"sync-idle-us", required_argument, NULL, 'i'},
        {"sync-repeat-us", required_argument, NULL, 'R'},
        {"drain", no_argument, NULL, 'D'},
        {"drain-timeout", required_argument, NULL, 'T'},
        {"drop-last", required_argument, NULL, 'x'},
        {"seed", required_argument, NULL, 'S'},
        {"log", required_argument, NULL, 'L'},
        {"progress", required_argument, NULL, 'P'},
        {"credit-wait", required_argument, NULL, 'W'},
        {"help", no_argument, NULL, 'h'},
        {NULL, 0, NULL, 0}};
    unsigned long long number;
    double time;
    int option;
    int which = 0;

    /* defaults */
    memset(options, 0, sizeof *options);
    memset(settings, 0, sizeof *settings);
    options->drain_timeout_ms = 50;
    options->progress_ms = 1;
    options->credit_wait_ms = 2;
    settings->last_connection = FRAME_CONNECTIONS - 1;
    settings->stride = 1;
    settings->segments_minimum = 1;
    settings->segments_maximum = 4;
    settings->length_minimum = 30;
    settings->length_maximum = 256;
    settings->sync_idle_ns = 20000;
    settings->sync_repeat_ns = 1000000;
    settings->seed = 1;

    while ((option = getopt_long(argc, argv, "", long_options, &which)) != -1) {
        switch (option) {
        case 'p':
            options->port = optarg;
            break;
        case 'c':
            if (parse_range(optarg, FRAME_CONNECTIONS - 1, &settings->first_connection,
                            &settings->last_connection) != 0)
                goto bad;
            break;
        case 's':
            if (parse_unsigned(optarg, FRAME_CONNECTIONS, &number) != 0 || number == 0)
                goto bad;
            settings->stride = (unsigned)number;
            break;
        case 'm':
            if (parse_unsigned(optarg, UINT64_MAX, &number) != 0)
                goto bad;
            settings->messages_per_connection = number;
            break;
        case 'M':
            if (parse_unsigned(optarg, UINT64_MAX, &number) != 0)
                goto bad;
            settings->messages_total = number;
            break;
        case 'g':
            if (parse_range(optarg, 65536, &settings->segments_minimum,
                            &settings->segments_maximum) != 0)
                goto bad;
            break;
        case 'l':
            if (parse_range(optarg, FRAME_PAYLOAD_MAXIMUM, &settings->length_minimum,
                            &settings->length_maximum) != 0)
                goto bad;
            break;
        case 'w':
            if (parse_unsigned(optarg, 28672, &number) != 0)
                goto bad;
            settings->window = (unsigned)number;
            break;
        case 'r':
            if (parse_time(optarg, &options->rate) != 0)
                goto bad;
            break;
        case 'd':
            if (parse_time(optarg, &options->duration_ms) != 0)
                goto bad;
            break;
        case 'i':
            if (parse_time(optarg, &time) != 0)
                goto bad;
            settings->sync_idle_ns = (int64_t)(time * 1e3);
            break;
        case 'R':
            if (parse_time(optarg, &time) != 0 || time <= 0)
                goto bad;
            settings->sync_repeat_ns = (int64_t)(time * 1e3);
            break;
        case 'D':
            options->drain = 1;
            break;
        case 'T':
            if (parse_time(optarg, &options->drain_timeout_ms) != 0)
                goto bad;
            break;
        case 'x': {
            unsigned long long connection;
            unsigned long long message;
            char text[64];
            char *colon;

            snprintf(text, sizeof text, "%s", optarg);
            colon = strchr(text, ':');
            if (colon == NULL)
                goto bad;
            *colon = '\0';
            if (parse_unsigned(text, FRAME_CONNECTIONS - 1, &connection) != 0 ||
                parse_unsigned(colon + 1, 65535, &message) != 0)
                goto bad;
            settings->drop_enabled = 1;
            settings->drop_connection = (unsigned)connection;
            settings->drop_message = (uint16_t)message;
            break;
        }
        case 'S':
            if (parse_unsigned(optarg, UINT64_MAX, &number) != 0)
                goto bad;
            settings->seed = number;
            break;
        case 'L':
            options->log = optarg;
            break;
        case 'P':
            if (parse_time(optarg, &options->progress_ms) != 0 || options->progress_ms <= 0)
                goto bad;
            break;
        case 'W':
            if (parse_time(optarg, &options->credit_wait_ms) != 0)
                goto bad;
            break;
        case 'h':
            usage(stdout);
            exit(0);
        default:
            usage(stderr);
            return -1;
        }
    }
    if (optind != argc || options->port == NULL) {
        usage(stderr);
        return -1;
    }
    return 0;

bad:
    fprintf(stderr, "rbm-send: bad value '%s' for --%s\n", optarg, long_options[which].name);
    return -1;
}

struct credit_summary {
    unsigned credited;
    unsigned back;
    unsigned short_of_window;
    uint64_t held;
    uint64_t missing;
};

static void summarize(const struct sender *sender, struct credit_summary *summary)
{
    memset(summary, 0, sizeof *summary);
    for (unsigned i = 0; i < sender->count; i++) {
        const struct sender_connection *connection = &sender->connections[sender->list[i]];

        /* count bound connections, also those waiting for a limit after a restart */
        if (!connection->bound)
            continue;
        summary->credited++;
        summary->held += sender_held(connection);
        if (sender_credit_back(sender, connection)) {
            summary->back++;
        } else {
            summary->short_of_window++;
            if (connection->window > sender_held(connection))
                summary->missing += connection->window - sender_held(connection);
        }
    }
}

static void begin_pause(struct sender *sender, FILE *log, int64_t elapsed_ns)
{
    unsigned abandoned = sender_open_messages(sender);

    pause_requested = 0;
    if (!sender_pause(sender)) {
        fprintf(stderr, "rbm-send: already paused\n");
        return;
    }
    fprintf(stderr, "rbm-send: paused, %u open messages abandoned, credit pairs dropped until "
            "SIGUSR1\n", abandoned);

    /* flush, so that a watcher of the log sees the pause at once */
    if (log != NULL) {
        fprintf(log, "# pause at %" PRId64 " ns\n", elapsed_ns);
        fflush(log);
    }
}

static void print_progress(const struct sender *sender, int64_t elapsed_ns)
{
    struct credit_summary summary;

    summarize(sender, &summary);
    fprintf(stderr,
            "rbm-send: %.3f ms, %" PRIu64 " segments, %" PRIu64 " syncs, %" PRIu64
            " credit frames, %u of %u credited connections back%s\n",
            (double)elapsed_ns / 1e6, sender->totals.segments, sender->totals.syncs,
            sender->totals.credit_frames, summary.back, summary.credited,
            sender->paused ? ", paused" : "");
}

int main(int argc, char **argv)
{
    static struct sender sender;
    static uint8_t frame[FRAME_MAXIMUM + 64];
    struct sender_settings settings;
    struct options options;
    struct sigaction action;
    struct rbm_port *port;
    struct credit_summary summary;
    const char *reason;
    FILE *log = NULL;
    uint64_t bad_frames = 0;
    uint64_t unexpected_frames = 0;
    int64_t start_ns;
    int64_t now_ns;
    int64_t next_frame_ns;
    int64_t progress_ns;
    int64_t period_ns;
    int64_t data_end_ns;
    int64_t drain_end_ns = INT64_MAX;
    int draining = 0;
    int drained = 0;
    int drain_timed_out = 0;
    int interrupted = 0;
    sig_atomic_t stops_handled = 0;
    int failed = 0;

    if (parse_options(argc, argv, &options, &settings) != 0)
        return 2;
    if (sender_init(&sender, &settings, &reason) != 0) {
        fprintf(stderr, "rbm-send: %s\n", reason);
        return 2;
    }

    /* open the port and the log */
    port = rbm_port_open(options.port);
    if (port == NULL) {
        fprintf(stderr, "rbm-send: cannot open %s: %s\n", options.port, rbm_open_error());
        return 1;
    }
    if (options.log != NULL) {
        log = fopen(options.log, "w");
        if (log == NULL) {
            fprintf(stderr, "rbm-send: cannot write %s: %s\n", options.log, strerror(errno));
            rbm_port_close(port);
            return 1;
        }
        fprintf(log, "# connection message segment sequence length first last dropped\n");
    }

    /* take signals */
    memset(&action, 0, sizeof action);
    sigemptyset(&action.sa_mask);
    action.sa_flags = SA_RESTART;
    action.sa_handler = on_stop;
    sigaction(SIGINT, &action, NULL);
    sigaction(SIGTERM, &action, NULL);
    action.sa_handler = on_restart;
    sigaction(SIGUSR1, &action, NULL);
    action.sa_handler = on_pause;
    sigaction(SIGUSR2, &action, NULL);

    start_ns = (int64_t)rbm_port_now(port);
    next_frame_ns = start_ns;
    progress_ns = start_ns + ms_to_ns(options.progress_ms);
    period_ns = options.rate > 0 ? (int64_t)(1e9 / options.rate) : 0;
    data_end_ns = options.duration_ms > 0 ? start_ns + ms_to_ns(options.duration_ms) : INT64_MAX;
    fprintf(stderr, "rbm-send: %s, %u connections selected\n", options.port, sender.count);

    for (;;) {
        struct sender_step step;
        int64_t wake_ns = INT64_MAX;
        int64_t deadline_ns;
        long length;

        now_ns = (int64_t)rbm_port_now(port);

        /* act on signals and the clock, a pause and a restart in the order they came */
        if (pause_requested && !pause_came_last)
            begin_pause(&sender, log, now_ns - start_ns);
        if (restart_requested) {
            restart_requested = 0;
            fprintf(stderr, "rbm-send: %severy connection restarts from sequence 0\n",
                    sender.paused ? "pause ended, " : "");

            /* a drain that a pause held up gets its whole time-out again */
            if (draining && sender.paused)
                drain_end_ns = now_ns + ms_to_ns(options.drain_timeout_ms);
            sender_restart(&sender);
            if (log != NULL) {
                fprintf(log, "# restart at %" PRId64 " ns\n", now_ns - start_ns);
                fflush(log);
            }
        }
        if (pause_requested)
            begin_pause(&sender, log, now_ns - start_ns);
        if (stop_requested > stops_handled) {
            stops_handled = stop_requested;
            if (sender.data_stopped || sender.paused) {
                fprintf(stderr, "rbm-send: stopped%s\n", sender.paused ? " during a pause" : "");
                interrupted = 1;
                break;
            }
            fprintf(stderr, "rbm-send: stop requested, open messages end first\n");
            sender_stop_data(&sender);
        }
        if (now_ns >= data_end_ns && sender.paused) {
            fprintf(stderr, "rbm-send: duration reached during a pause\n");
            break;
        }
        if (now_ns >= data_end_ns && !sender.data_stopped)
            sender_stop_data(&sender);
        if (now_ns >= progress_ns) {
            print_progress(&sender, now_ns - start_ns);
            progress_ns = now_ns + ms_to_ns(options.progress_ms);
        }

        /* send one frame when the rate allows */
        step.action = SENDER_IDLE;
        if (now_ns >= next_frame_ns)
            sender_step(&sender, now_ns, &step, &wake_ns);
        if (step.action != SENDER_IDLE) {
            size_t size = frame_build_segment(&step.segment, frame, sizeof frame);
            int64_t wire_ns;
            int result;

            if (size == 0) {
                fprintf(stderr, "rbm-send: cannot build a frame for connection %u\n",
                        step.segment.connection);
                failed = 1;
                break;
            }
            if (step.drop) {
                result = rbm_port_phy(port, RBM_PHY_DROP, 1);
                if (result != RBM_OK) {
                    fprintf(stderr, "rbm-send: PHY drop command failed: %s\n",
                            rbm_port_error_text(port));
                    failed = 1;
                    break;
                }
                fprintf(stderr, "rbm-send: PHY drops connection %u message %u segment %u\n",
                        step.segment.connection, step.segment.message, step.segment.index);
            }
            result = rbm_port_send(port, frame, size);
            if (result != RBM_OK) {
                fprintf(stderr, "rbm-send: send failed: %s\n", rbm_port_error_text(port));
                failed = 1;
                break;
            }
            if (log != NULL && step.action == SENDER_DATA)
                fprintf(log, "%u %u %u %u %u %d %d %d\n", step.segment.connection,
                        step.segment.message, step.segment.index, step.segment.sequence,
                        step.segment.length, step.segment.first, step.segment.last, step.drop);
            /* never faster than the line */
            wire_ns = (int64_t)(size + WIRE_OVERHEAD_BYTES) * WIRE_BYTE_NS;
            next_frame_ns = (next_frame_ns > now_ns ? next_frame_ns : now_ns) +
                            (period_ns > wire_ns ? period_ns : wire_ns);
        }

        /* Move to draining, then stop. A paused sender neither sends nor takes credit, so it
           waits for the restart however little is left to do. */
        summarize(&sender, &summary);
        if (!sender.paused && !draining && !sender_data_left(&sender) &&
            (summary.credited == sender.count ||
             now_ns - start_ns >= ms_to_ns(options.credit_wait_ms)) &&
            (sender.data_stopped || settings.messages_total != 0 ||
             settings.messages_per_connection != 0)) {
            if (!options.drain)
                break;
            draining = 1;
            sender_stop_data(&sender);
            drain_end_ns = now_ns + ms_to_ns(options.drain_timeout_ms);
            fprintf(stderr, "rbm-send: last message sent, draining\n");
        }
        if (draining && !sender.paused) {
            if (summary.short_of_window == 0) {
                drained = 1;
                break;
            }
            if (now_ns >= drain_end_ns) {
                drain_timed_out = 1;
                break;
            }
        }

        /* wait for a credit frame or the next event */
        if (step.action != SENDER_IDLE)
            deadline_ns = next_frame_ns > now_ns ? next_frame_ns : now_ns;
        else
            deadline_ns = wake_ns;
        if (next_frame_ns > now_ns && next_frame_ns < deadline_ns)
            deadline_ns = next_frame_ns;
        if (progress_ns < deadline_ns)
            deadline_ns = progress_ns;
        if (data_end_ns < deadline_ns && (!sender.data_stopped || sender.paused))
            deadline_ns = data_end_ns;
        if (drain_end_ns < deadline_ns && !sender.paused)
            deadline_ns = drain_end_ns;
        if (deadline_ns > now_ns + WAIT_SLICE_NS)
            deadline_ns = now_ns + WAIT_SLICE_NS;

        /* A step that sent leaves the deadline at now, so only frames already waiting are
           taken; an idle step waits at least until the transport time moves. */
        if (step.action == SENDER_IDLE && deadline_ns <= now_ns)
            deadline_ns = now_ns + 1;

        length = rbm_port_receive(port, frame, sizeof frame, (uint64_t)deadline_ns);
        while (length > 0) {
            struct frame_credit credit;
            enum frame_verdict verdict = frame_parse_credit(frame, (size_t)length, &credit);

            if (verdict == FRAME_OK) {
                sender_take_credit(&sender, &credit, (int64_t)rbm_port_now(port));
            } else if (verdict == FRAME_WRONG_TYPE) {
                unexpected_frames++;
                fprintf(stderr, "rbm-send: received a frame of type %u\n",
                        frame[FRAME_ETHERNET_BYTES]);
            } else {
                bad_frames++;
                fprintf(stderr, "rbm-send: bad credit frame of %ld bytes: %s\n", length,
                        frame_verdict_name(verdict));
            }
            length = rbm_port_receive(port, frame, sizeof frame, rbm_port_now(port));
        }
        if (length < 0) {
            fprintf(stderr, "rbm-send: receive failed: %s\n", rbm_port_error_text(port));
            failed = 1;
            break;
        }
    }

    now_ns = (int64_t)rbm_port_now(port);
    summarize(&sender, &summary);
    if (bad_frames != 0 || unexpected_frames != 0 || (options.drain && !drained))
        failed = 1;

    /* final report */
    printf("port = %s\n", options.port);
    printf("transport_time_ns = %" PRId64 "\n", now_ns - start_ns);
    printf("connections_selected = %u\n", sender.count);
    printf("connections_credited = %u\n", summary.credited);
    printf("connections_credit_back = %u\n", summary.back);
    printf("connections_credit_short = %u\n", summary.short_of_window);
    printf("credit_held = %" PRIu64 "\n", summary.held);
    printf("credit_missing = %" PRIu64 "\n", summary.missing);
    printf("frames_sent = %" PRIu64 "\n", sender.totals.frames);
    printf("segments_sent = %" PRIu64 "\n", sender.totals.segments);
    printf("syncs_sent = %" PRIu64 "\n", sender.totals.syncs);
    printf("messages_started = %" PRIu64 "\n", sender.totals.messages);
    printf("payload_bytes = %" PRIu64 "\n", sender.totals.payload_bytes);
    printf("segments_dropped_by_phy = %" PRIu64 "\n", sender.totals.dropped_by_phy);
    printf("credit_frames = %" PRIu64 "\n", sender.totals.credit_frames);
    printf("credit_pairs = %" PRIu64 "\n", sender.totals.credit_pairs);
    printf("credit_pairs_unused = %" PRIu64 "\n", sender.totals.pairs_unused);
    printf("limits_advanced = %" PRIu64 "\n", sender.totals.limits_advanced);
    printf("limits_unchanged = %" PRIu64 "\n", sender.totals.limits_unchanged);
    printf("limits_behind = %" PRIu64 "\n", sender.totals.limits_behind);
    printf("restarts = %" PRIu64 "\n", sender.totals.restarts);
    printf("pauses = %" PRIu64 "\n", sender.totals.pauses);
    printf("credit_pairs_paused = %" PRIu64 "\n", sender.totals.credit_pairs_paused);
    printf("bad_frames = %" PRIu64 "\n", bad_frames);
    printf("unexpected_frames = %" PRIu64 "\n", unexpected_frames);
    printf("drain = %s\n", !options.drain      ? "off"
                           : drained           ? "done"
                           : interrupted       ? "interrupted"
                           : drain_timed_out   ? "timed_out"
                                               : "not_reached");
    printf("result = %s\n", failed ? "fail" : "pass");

    if (log != NULL && fclose(log) != 0) {
        fprintf(stderr, "rbm-send: cannot write %s\n", options.log);
        failed = 1;
    }
    rbm_port_close(port);
    return failed ? 1 : 0;
}

/* rbmctl self-test, clock and sweep tests */
#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "apps_check.h"
#include "board_model.h"
#include "lib_script.h"
#include "rbm.h"

#define OUTPUT_LINES 64
#define LINE_SIZE 256
#define RUN_US 200000
#define RESPONSE_PS 2000000ull

static const char *const check_names[RBM_SELFTEST_CHECKS] = {
    "bridge_commands", "bridge_id", "bridge_data_lines", "pll_lock", "phy0_mdio", "phy0_link",
    "phy1_mdio", "phy1_link", "clock_core", "clock_mem", "clock_capture", "clock_usb",
    "clock_rx0", "clock_rx1", "clock_reference", "sdram_data_lines", "sdram_address_lines",
    "sdram_pattern",
};

/* A scripted board behind a stand-in for the bridge socket of rbm-sim */
struct bench {
    struct stand_in bridge;
    struct script *script;
    struct board board;
    char binary[512];
    char transport[160];
    unsigned bad_messages;
    char lines[OUTPUT_LINES][LINE_SIZE];
    size_t line_count;
};

static struct bench bench;

static void bench_handle(void *context, uint32_t kind, const uint8_t *payload, uint32_t length)
{
    struct bench *target = context;
    uint32_t words[256];
    size_t count = 0;

    if (kind != RBM_SOCKET_WORDS || length % 4 != 0) {
        target->bad_messages++;
        return;
    }
    target->script->now_ns = target->bridge.now_ps / 1000;
    for (uint32_t i = 0; i < length && !target->script->cut; i += 4) {
        uint32_t word = load32(payload + i);
        script_take(target->script, &word, 1);
    }
    /* close the socket where the board cut the transport */
    if (target->script->cut) {
        shutdown(target->bridge.fd, SHUT_RDWR);
        return;
    }
    /* Answer 2 us later, so that a program polling a busy bit sees the time move */
    if (script_ready(target->script) > 0)
        target->bridge.now_ps += RESPONSE_PS;
    while (script_ready(target->script) > 0) {
        words[count++] = script_pop(target->script);
        if (count == 256 || script_ready(target->script) == 0) {
            stand_in_send_words(&target->bridge, words, count);
            count = 0;
        }
    }
}

static bool bench_open(void)
{
    memset(&bench, 0, sizeof bench);
    bench.script = script_new();
    board_init(&bench.board, bench.script);
    program_path(bench.binary, sizeof bench.binary, test_path, "rbmctl");
    if (!CHECK(access(bench.binary, X_OK) == 0))
        return false;
    if (!CHECK(stand_in_open(&bench.bridge, "bridge")))
        return false;
    snprintf(bench.transport, sizeof bench.transport, "sim:%s", bench.bridge.socket_path);

    /* Start 5 ms after power-up, as a board that has run for a while */
    bench.bridge.now_ps = 5000000000ull;
    return true;
}

/* Start rbmctl with its command line after --bridge, false if it did not connect */
static bool bench_start(char *const *command)
{
    char *arguments[24] = { bench.binary, "--bridge", bench.transport };
    size_t count = 3;

    for (; *command != NULL && count < 23; command++)
        arguments[count++] = *command;
    arguments[count] = NULL;
    if (!stand_in_spawn(&bench.bridge, arguments))
        return false;
    if (stand_in_accept(&bench.bridge))
        return true;
    stand_in_until_exit(&bench.bridge, 0, NULL, NULL);
    return false;
}

/* Serve rbmctl until it exits, then take its standard output */
static bool bench_finish(void)
{
    char path[128];
    FILE *output;

    stand_in_until_exit(&bench.bridge, RUN_US, bench_handle, &bench);
    printf("apps_rbmctl: exit status %d at %.3f ms of simulated time\n", bench.bridge.exit_status,
           (double)bench.bridge.now_ps / 1e9);

    bench.line_count = 0;
    stand_in_file(&bench.bridge, path, sizeof path, "program.out");
    output = fopen(path, "r");
    if (output == NULL)
        return false;
    while (bench.line_count < OUTPUT_LINES && fgets(bench.lines[bench.line_count], LINE_SIZE, output)) {
        char *line = bench.lines[bench.line_count++];
        line[strcspn(line, "\n")] = '\0';
    }
    fclose(output);
    return bench.bridge.ended;
}

static bool bench_run(char *const *command)
{
    bench_start(command);
    return bench_finish();
}

static void bench_close(bool show)
{
    stand_in_close(&bench.bridge, show, NULL);
    board_free(&bench.board);
    script_free(bench.script);
}

/* The value of the line that starts with "KEY = ", or NULL */
static const char *output_value(const char *key)
{
    size_t length = strlen(key);

    for (size_t i = 0; i < bench.line_count; i++)
        if (!strncmp(bench.lines[i], key, length) && !strncmp(bench.lines[i] + length, " = ", 3))
            return bench.lines[i] + length + 3;
    return NULL;
}

/* One line per check in order and then the verdict, where a pass may carry its message */
static bool selftest_lines(const char *const expected[RBM_SELFTEST_CHECKS], const char *verdict)
{
    bool same = bench.line_count == RBM_SELFTEST_CHECKS + 1;

    for (size_t i = 0; same && i < RBM_SELFTEST_CHECKS; i++) {
        char wanted[LINE_SIZE];
        const char *line = bench.lines[i];
        size_t length;

        snprintf(wanted, sizeof wanted, "%s = %s", check_names[i], expected[i]);
        length = strlen(wanted);
        if (!strcmp(expected[i], "pass"))
            same = !strncmp(line, wanted, length) &&
                   (line[length] == '\0' || !strncmp(line + length, ": ", 2));
        else if (expected[i][strlen(expected[i]) - 1] == ':')
            same = !strncmp(line, wanted, length) && line[length] == ' ';
        else
            same = !strcmp(line, wanted);
        if (!same)
            printf("  line %zu is '%s', expected '%s'\n", i + 1, line, wanted);
    }
    return same && !strcmp(bench.lines[RBM_SELFTEST_CHECKS], verdict);
}

/* Self-test */

static void test_selftest_pass(void)
{
    static const char *const expected[RBM_SELFTEST_CHECKS] = {
        "pass", "pass", "pass", "pass", "pass", "pass", "pass", "pass", "pass",
        "pass", "pass", "pass", "pass", "pass", "pass", "pass", "pass", "pass",
    };
    char *command[] = { "selftest", "--phy-addresses", "2,6", "--memory", "0x100000:0x1000", NULL };
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest on a sound board with its PHYs at 2 and 6\n");
    if (!bench_open())
        return;
    bench.board.ports[0].phy.address = 2;
    bench.board.ports[1].phy.address = 6;
    board_track(&bench.board, 0x100000, 0x1000);
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 0);
    CHECK(selftest_lines(expected, "selftest = pass"));
    CHECK(bench.board.track_writes[0] >= 2 && bench.board.track_writes[0x3FF] >= 2 &&
          bench.board.writes_unheld == 0 && (bench.board.reset_held & 0x0C) == 0);
    CHECK(bench.bad_messages == 0);
    bench_close(failures != failures_before);
}

static void test_selftest_fail(void)
{
    static const char *const expected[RBM_SELFTEST_CHECKS] = {
        "pass", "pass", "pass", "pass", "pass", "pass", "fail: PHY 5 on port 1 does not answer",
        "not_run", "pass", "pass", "pass", "pass", "pass", "skipped:", "pass", "pass", "pass",
        "skipped:",
    };
    char *command[] = { "selftest", "--memory", "none", NULL };
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest with the PHY of port 1 silent and no pattern test\n");
    if (!bench_open())
        return;
    bench.board.ports[1].phy.silent = true;
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK(selftest_lines(expected, "selftest = fail"));
    bench_close(failures != failures_before);
}

static void test_selftest_data_lines(void)
{
    static const char *const expected[RBM_SELFTEST_CHECKS] = {
        "pass", "fail:", "fail: usb_data[8] stuck at 0", "skipped: the bridge data lines failed",
        "not_run", "not_run", "not_run", "not_run", "not_run", "not_run", "not_run", "not_run",
        "not_run", "not_run", "not_run", "not_run", "not_run", "not_run",
    };
    char *command[] = { "selftest", "--memory", "none", NULL };
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest with usb_data[8] stuck at 0 and the PLL locked\n");
    if (!bench_open())
        return;
    bench.script->wire_and = ~(1u << 8);
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK(selftest_lines(expected, "selftest = fail"));
    CHECK(bench.board.memory_writes == 0 && bench.board.mdio_count == 0 &&
          bench.board.reset_held == 0);
    bench_close(failures != failures_before);
}

/* Transport faults in the memory test */

#define FAULT_WRITE 200
#define CHECKS_BEFORE_PATTERN (RBM_SELFTEST_CHECKS - 1)

/* Every check before the pattern test passed, the checks so far follow in order, and the
   error line ends the output */
static bool error_lines(void)
{
    const char *last = bench.lines[bench.line_count - 1];
    bool same = bench.line_count >= CHECKS_BEFORE_PATTERN + 1 &&
                bench.line_count <= RBM_SELFTEST_CHECKS + 1 &&
                !strncmp(last, "selftest = error: ", 18) && last[18] != '\0';

    for (size_t i = 0; same && i + 1 < bench.line_count; i++) {
        char pass[LINE_SIZE];
        size_t length = (size_t)snprintf(pass, sizeof pass, "%s = pass", check_names[i]);

        if (i < CHECKS_BEFORE_PATTERN)
            same = !strcmp(bench.lines[i], pass);
        else
            same = !strncmp(bench.lines[i], pass, length - 4) && strcmp(bench.lines[i], pass);
        if (!same)
            printf("  line %zu is '%s'\n", i + 1, bench.lines[i]);
    }
    if (!same)
        printf("  %zu lines, the last '%s'\n", bench.line_count, last);
    return same;
}

/* A line on standard output or error that names the release of a domain */
static bool release_named(const char *domain)
{
    static const char *const files[] = { "program.out", "program.err" };

    for (size_t f = 0; f < 2; f++) {
        char path[128];
        char line[512];
        bool found = false;
        FILE *file;

        stand_in_file(&bench.bridge, path, sizeof path, files[f]);
        file = fopen(path, "r");
        if (file == NULL)
            continue;
        while (!found && fgets(line, sizeof line, file) != NULL)
            found = strstr(line, domain) != NULL && strstr(line, "releas") != NULL;
        fclose(file);
        if (found)
            return true;
    }
    printf("  no line names the release of %s\n", domain);
    return false;
}

static char *memory_command[] = { "selftest", "--memory", "0x100000:0x4000", NULL };

static void test_selftest_timeout(void)
{
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest with the bridge silent from memory write %d\n",
           FAULT_WRITE);
    if (!bench_open())
        return;
    bench.board.silent_at_write = FAULT_WRITE;
    CHECK(bench_run(memory_command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK(error_lines());
    CHECK(bench.board.memory_writes >= FAULT_WRITE && bench.board.writes_unheld == 0);
    CHECK((bench.board.reset_held & 0x0C) == 0);
    bench_close(failures != failures_before);
}

static void test_selftest_closed(void)
{
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest with the bridge socket closed at memory write %d\n",
           FAULT_WRITE);
    if (!bench_open())
        return;
    bench.board.cut_at_write = FAULT_WRITE;
    CHECK(bench_run(memory_command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK(error_lines());
    CHECK((bench.board.reset_held & 0x0C) == 0x0C);
    CHECK(release_named("rx0") && release_named("rx1"));
    bench_close(failures != failures_before);
}

static void test_selftest_release_lost(void)
{
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest with the first release after the memory test lost\n");
    if (!bench_open())
        return;
    bench.board.lose_release = true;
    CHECK(bench_run(memory_command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK((bench.board.reset_held & 0x0C) == 0x04);
    CHECK(release_named("rx0"));
    bench_close(failures != failures_before);
}

/* A stop during the memory test releases both domains. The signal is sent without waiting
   until it is taken, because rbmctl can hold it back until its next batch. */
static void expect_stop(int signal_number)
{
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest given %s during the memory test\n",
           signal_number == SIGINT ? "SIGINT" : "SIGTERM");
    if (!bench_open())
        return;
    if (CHECK(bench_start(memory_command))) {
        while (bench.board.memory_writes == 0 && stand_in_step(&bench.bridge, bench_handle, &bench))
            ;
        CHECK(bench.board.memory_writes > 0 && !bench.bridge.ended &&
              kill(bench.bridge.pid, signal_number) == 0);
    }
    CHECK(bench_finish());
    CHECK(bench.board.writes_unheld == 0 && (bench.board.reset_held & 0x0C) == 0);
    bench_close(failures != failures_before);
}

static void test_selftest_sigint(void)
{
    expect_stop(SIGINT);
}

static void test_selftest_sigterm(void)
{
    expect_stop(SIGTERM);
}

static void test_selftest_refused(void)
{
    char *command[] = { "selftest", NULL };
    int failures_before = failures;

    printf("apps_rbmctl: rbmctl selftest with completion ring 2 enabled\n");
    if (!bench_open())
        return;
    bench.script->registers[RBM_CQ_CONTROL(2) / 4] = 1u | 12u << 16;
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK(bench.line_count == 1 &&
          !strcmp(bench.lines[0], "selftest = refused: completion ring 2 is enabled"));
    CHECK(bench.board.memory_writes == 0 && bench.board.mdio_count == 0);
    bench_close(failures != failures_before);
}

static void test_bad_options(void)
{
    static char *commands[][8] = {
        { "selftest", "--memory", "0x80:0x100", NULL },
        { "selftest", "--memory", "0x100000:0x10000x", NULL },
        { "selftest", "--phy-addresses", "1", NULL },
        { "selftest", "--phy-addresses", "1,32", NULL },
        { "selftest", "--pattern", NULL },
        { "rgmii-sweep", "0", "1", "28:4:7", NULL },
        { "rgmii-sweep", "0", "1", "28:7:4", "--dwell-us", "ten", NULL },
        { "rgmii-sweep", "0", "1", "28:7:4", "--min-frames", NULL },
    };

    for (size_t i = 0; i < sizeof commands / sizeof commands[0]; i++) {
        int failures_before = failures;

        printf("apps_rbmctl: rbmctl");
        for (char **word = commands[i]; *word != NULL; word++)
            printf(" %s", *word);
        printf("\n");
        if (!bench_open())
            return;
        CHECK(bench_run(commands[i]));
        CHECK(bench.bridge.exit_status == 2);
        CHECK(bench.board.memory_writes == 0 && bench.board.mdio_count == 0 &&
              bench.board.reset_held == 0);
        bench_close(failures != failures_before);
    }
}

/* Clocks */

static bool clock_line(enum rbm_clock clock, uint32_t count, bool stopped)
{
    const char *value = output_value(rbm_clock_name(clock));
    uint32_t nominal = rbm_clock_nominal(clock);
    char expected[LINE_SIZE];

    snprintf(expected, sizeof expected, "%" PRIu32 " nominal %" PRIu32 " %+.2f%%%s", count, nominal,
             100.0 * ((double)count - nominal) / nominal, stopped ? " stopped" : "");
    if (value != NULL && !strcmp(value, expected))
        return true;
    printf("  %s = %s, expected %s\n", rbm_clock_name(clock), value ? value : "(no line)", expected);
    return false;
}

static void test_clocks(void)
{
    char *command[] = { "clocks", NULL };
    int failures_before = failures;
    uint64_t windows = 0;

    printf("apps_rbmctl: rbmctl clocks with phy1_rxc stopped\n");
    if (!bench_open())
        return;
    bench.board.clocks[BOARD_RX1].stop_ns = 1;
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 0);
    CHECK(report_value(&bench.bridge, "windows", &windows) && windows >= 5 &&
          windows <= bench.bridge.now_ps / 1000000000u);
    CHECK(bench.line_count == 1 + RBM_CLOCKS && !strncmp(bench.lines[0], "windows = ", 10));
    CHECK(clock_line(RBM_CLOCK_RX0, 125008, false));
    CHECK(clock_line(RBM_CLOCK_RX1, 0, true));
    CHECK(clock_line(RBM_CLOCK_USB, 99984, false));
    CHECK(clock_line(RBM_CLOCK_MEM, 124992, false));
    CHECK(clock_line(RBM_CLOCK_CAPTURE, 124992, false));
    CHECK(clock_line(RBM_CLOCK_CORE, 50000, false));
    bench_close(failures != failures_before);
}

/* Status */

static const char *const link_bit_names[] = { "up", "down", "abort done" };

/* Name every set bit of PORTp_LINK in bit order, or none */
static void link_state(uint32_t value, char *text, size_t size)
{
    size_t used = 0;

    text[0] = '\0';
    for (unsigned bit = 0; bit < 3; bit++)
        if (value >> bit & 1)
            used += (size_t)snprintf(text + used, size - used, "%s%s", used ? ", " : "",
                                     link_bit_names[bit]);
    if (used == 0)
        snprintf(text, size, "none");
}

static bool link_line(unsigned port, uint32_t value)
{
    char key[16];
    char expected[LINE_SIZE];
    const char *printed;

    snprintf(key, sizeof key, "port%u_link", port);
    link_state(value, expected, sizeof expected);
    printed = output_value(key);
    if (printed != NULL && !strcmp(printed, expected))
        return true;
    printf("  %s = %s with PORT%u_LINK 0x%" PRIx32 ", expected %s\n", key,
           printed ? printed : "(no line)", port, value, expected);
    return false;
}

/* Each port gets every value once, the other port a different one, so a swapped register
   shows too. 0 is the link monitor draining a port, 6 a port down that waits for its clock. */
static void test_status_links(void)
{
    static const uint32_t links[][2] = { {1, 2}, {2, 1}, {4, 0}, {0, 4}, {6, 5}, {5, 6} };
    char *command[] = { "status", NULL };

    for (size_t i = 0; i < sizeof links / sizeof links[0]; i++) {
        int failures_before = failures;

        printf("apps_rbmctl: rbmctl status with PORT0_LINK %" PRIu32 " and PORT1_LINK %" PRIu32 "\n",
               links[i][0], links[i][1]);
        if (!bench_open())
            return;
        bench.script->registers[RBM_REG_PORT0_LINK / 4] = links[i][0];
        bench.script->registers[RBM_REG_PORT1_LINK / 4] = links[i][1];
        CHECK(bench_run(command));
        CHECK(bench.bridge.exit_status == 0);
        CHECK(link_line(0, links[i][0]));
        CHECK(link_line(1, links[i][1]));
        bench_close(failures != failures_before);
    }
}

/* Sweep */

/* The table of steps, each error-free exactly inside the window, then the window lines */
static bool sweep_table(const struct board_skew *skew, size_t steps, size_t *next)
{
    size_t first = 0;

    while (first < bench.line_count && strcmp(bench.lines[first], "# value good bad") != 0)
        first++;
    if (first + steps >= bench.line_count) {
        printf("  no table of %zu steps\n", steps);
        return false;
    }
    for (size_t i = 0; i < steps; i++) {
        unsigned value, good, bad;
        char extra;
        bool passes = skew->good[i / 8] >> (i % 8) & 1;

        if (sscanf(bench.lines[first + 1 + i], "%u %u %u %c", &value, &good, &bad, &extra) != 3 ||
            value != i ||
            (passes ? bad != 0 || good < 39 || good > 41 : bad == 0 || good != 0)) {
            printf("  step line '%s' for value %zu\n", bench.lines[first + 1 + i], i);
            return false;
        }
    }
    *next = first + 1 + steps;
    return true;
}

static void test_sweep_window(void)
{
    struct board_skew skew = { .clause45 = true, .mmd = 2, .reg = 8, .high = 4, .low = 0 };
    char *command[] = { "rgmii-sweep", "0", "1", "2.8:4:0", "--dwell-us", "200", NULL };
    int failures_before = failures;
    size_t next = 0;

    printf("apps_rbmctl: rbmctl rgmii-sweep 0 1 2.8:4:0 with frames passing from 20 to 27\n");
    if (!bench_open())
        return;
    board_skew_pass(&skew, 20, 27);
    board_skew(&bench.board, 0, &skew, 0x7C0F, 5000);
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 0);
    CHECK(sweep_table(&bench.board.ports[0].skew, 32, &next) && next + 2 == bench.line_count &&
          !strcmp(bench.lines[next], "window = 20-27") &&
          !strcmp(bench.lines[next + 1], "centre = 23"));
    CHECK(board_skew_register(&bench.board, 0) == (0x7C00 | 23) &&
          bench.board.ports[0].skew.other_bits_changed == 0);
    bench_close(failures != failures_before);
}

/* A leading zero is decimal, so 010 is register 10 */
static void test_sweep_decimal(void)
{
    struct board_skew skew = { .reg = 10, .high = 7, .low = 4 };
    char *command[] = { "rgmii-sweep", "0", "01", "010:7:4", "--dwell-us", "200", NULL };
    int failures_before = failures;
    size_t next = 0;

    printf("apps_rbmctl: rbmctl rgmii-sweep 0 01 010:7:4 with frames passing from 3 to 6\n");
    if (!bench_open())
        return;
    board_skew_pass(&skew, 3, 6);
    board_skew(&bench.board, 0, &skew, 0x1203, 5000);
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 0);
    CHECK(sweep_table(&bench.board.ports[0].skew, 16, &next) && next + 2 == bench.line_count &&
          !strcmp(bench.lines[next], "window = 3-6") && !strcmp(bench.lines[next + 1], "centre = 4"));
    CHECK(board_skew_register(&bench.board, 0) == 0x1243 &&
          bench.board.ports[0].skew.other_bits_changed == 0);
    bench_close(failures != failures_before);
}

static void test_sweep_none(void)
{
    struct board_skew skew = { .reg = 28, .high = 3, .low = 0 };
    char *command[] = { "rgmii-sweep", "1", "5", "28:3:0", "--dwell-us", "100",
                        "--min-frames", "4", NULL };
    int failures_before = failures;
    size_t next = 0;

    printf("apps_rbmctl: rbmctl rgmii-sweep 1 5 28:3:0 with no value passing frames\n");
    if (!bench_open())
        return;
    board_skew(&bench.board, 1, &skew, 0x1236, 5000);
    CHECK(bench_run(command));
    CHECK(bench.bridge.exit_status == 1);
    CHECK(sweep_table(&bench.board.ports[1].skew, 16, &next) && next + 1 == bench.line_count &&
          !strcmp(bench.lines[next], "window = none"));
    CHECK(board_skew_register(&bench.board, 1) == 0x1236 &&
          bench.board.ports[1].skew.other_bits_changed == 0);
    bench_close(failures != failures_before);
}

int main(int argc, char **argv)
{
    static const struct apps_case cases[] = {
        {"selftest_pass", test_selftest_pass}, {"selftest_fail", test_selftest_fail},
        {"selftest_data_lines", test_selftest_data_lines},
        {"selftest_timeout", test_selftest_timeout}, {"selftest_closed", test_selftest_closed},
        {"selftest_release_lost", test_selftest_release_lost},
        {"selftest_sigint", test_selftest_sigint}, {"selftest_sigterm", test_selftest_sigterm},
        {"selftest_refused", test_selftest_refused}, {"bad_options", test_bad_options},
        {"clocks", test_clocks}, {"status_links", test_status_links},
        {"sweep_window", test_sweep_window},
        {"sweep_decimal", test_sweep_decimal}, {"sweep_none", test_sweep_none}};

    return apps_main(argc, argv, __FILE__, cases, sizeof cases / sizeof cases[0]);
}

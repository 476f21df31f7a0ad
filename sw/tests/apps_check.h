/* Program test checks and simulator stand-in */
#ifndef APPS_CHECK_H
#define APPS_CHECK_H

#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <signal.h>
#include <stdbool.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/ioctl.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <sys/wait.h>
#include <time.h>
#include <unistd.h>

#include "rbm_socket.h"

struct apps_case {
    const char *name;
    void (*run)(void);
};

#define EVALUATED_MAXIMUM 1024

static int failures;
static int checks;

/* A check is named by its file and line, and --break FILE:LINE flips it, so
   that each one is seen to fail. */
static const char *check_file;
static const char *test_path;
static const char *case_running;
static int broken_line;
static bool broken_seen;
static bool broken_failed;
static struct {
    const char *case_name;
    int line;
} evaluated[EVALUATED_MAXIMUM];
static int evaluated_count;

static inline void remember_check(int line)
{
    for (int i = evaluated_count - 1; i >= 0; i--)
        if (evaluated[i].line == line && evaluated[i].case_name == case_running)
            return;
    if (evaluated_count < EVALUATED_MAXIMUM) {
        evaluated[evaluated_count].case_name = case_running;
        evaluated[evaluated_count].line = line;
        evaluated_count++;
    }
}

static inline bool check_at(int line, const char *text, bool condition)
{
    bool flipped = line == broken_line;

    checks++;
    remember_check(line);
    if (flipped) {
        broken_seen = true;
        condition = !condition;
    }
    if (!condition) {
        failures++;
        if (flipped)
            broken_failed = true;
        printf("  FAIL %s:%d: %s%s\n", check_file, line, text, flipped ? " (flipped)" : "");
        fflush(stdout);
    }
    return condition;
}

#define CHECK(condition) check_at(__LINE__, #condition, (condition))

/* Running */

static inline const char *base_name(const char *path)
{
    const char *slash = strrchr(path, '/');

    return slash ? slash + 1 : path;
}

static inline int line_of(const char *name)
{
    const char *colon = strrchr(name, ':');

    return atoi(colon ? colon + 1 : name);
}

static inline void quiet_stdout(int *saved)
{
    int null = open("/dev/null", O_WRONLY);

    fflush(stdout);
    *saved = dup(1);
    if (null >= 0) {
        dup2(null, 1);
        close(null);
    }
}

static inline void restore_stdout(int saved)
{
    fflush(stdout);
    dup2(saved, 1);
    close(saved);
}

/* Run one case in a child with one check flipped: 1 when that check failed,
   2 when it was never evaluated, 3 when it passed all the same. */
static inline int run_flipped(const struct apps_case *one, int line)
{
    pid_t pid;
    int status;

    fflush(stdout);
    pid = fork();
    if (pid < 0)
        return -1;
    if (pid == 0) {
        int saved;

        quiet_stdout(&saved);
        failures = checks = 0;
        broken_line = line;
        case_running = one->name;
        one->run();
        _exit(broken_failed ? 1 : broken_seen ? 3 : 2);
    }
    while (waitpid(pid, &status, 0) < 0 && errno == EINTR)
        ;
    return WIFEXITED(status) ? WEXITSTATUS(status) : -1;
}

/* Flip every check that the honest run evaluated, case by case */
static inline int break_each(const char *program, const struct apps_case *cases, size_t count)
{
    int missed = 0;
    int total = 0;

    printf("%s: breaking each of %d checks once\n", program, evaluated_count);
    for (size_t c = 0; c < count; c++) {
        int caught = 0;
        int flipped = 0;

        for (int i = 0; i < evaluated_count; i++) {
            int result;

            if (evaluated[i].case_name != cases[c].name)
                continue;
            flipped++;
            result = run_flipped(&cases[c], evaluated[i].line);
            if (result == 1) {
                caught++;
            } else {
                missed++;
                printf("  MISSED %s:%d in case %s: %s\n", check_file, evaluated[i].line,
                       cases[c].name, result == 2 ? "never evaluated" : "did not fail");
            }
        }
        printf("%s: %s: %d of %d checks failed when flipped\n", program, cases[c].name, caught,
               flipped);
        total += flipped;
    }
    printf("%s: %d checks flipped, %d did not fail\n", program, total, missed);
    return missed;
}

static inline int apps_main(int argc, char **argv, const char *file, const struct apps_case *cases,
                            size_t count)
{
    const char *program = base_name(argv[0]);
    const char *only = NULL;
    const char *broken = NULL;
    bool listing = false;
    int saved = -1;

    check_file = base_name(file);
    test_path = argv[0];
    signal(SIGPIPE, SIG_IGN);
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--list")) {
            listing = true;
        } else if (!strcmp(argv[i], "--case") && i + 1 < argc) {
            only = argv[++i];
        } else if (!strcmp(argv[i], "--break") && i + 1 < argc) {
            broken = argv[++i];
        } else {
            printf("usage: %s [--list] [--case NAME [--break FILE:LINE]]\n", program);
            return 2;
        }
    }
    if (broken != NULL)
        broken_line = line_of(broken);

    /* run the cases asked for */
    if (listing)
        quiet_stdout(&saved);
    for (size_t c = 0; c < count; c++) {
        if (only != NULL && strcmp(only, cases[c].name) != 0)
            continue;
        case_running = cases[c].name;
        cases[c].run();
    }
    if (listing) {
        restore_stdout(saved);
        for (int i = 0; i < evaluated_count; i++)
            printf("%s %s:%d\n", evaluated[i].case_name, check_file, evaluated[i].line);
        return failures == 0 ? 0 : 1;
    }
    printf("%s: %d checks, %d failed\n", program, checks, failures);
    if (broken != NULL && !broken_seen)
        printf("%s: check %s was never evaluated\n", program, broken);
    if (failures != 0 || broken != NULL)
        return failures != 0 || !broken_seen ? 1 : 0;
    if (only != NULL)
        return 0;
    return break_each(program, cases, count) == 0 ? 0 : 1;
}

/* Simulator stand-in: one socket of rbm-sim, serving one program */

#define STAND_IN_INPUT 65536
#define STAND_IN_WALL_SECONDS 20

struct stand_in {
    char folder[64];
    char socket_path[128];
    int listener;
    int fd;
    pid_t pid;
    bool ended;
    int exit_status;
    bool closed;
    uint64_t now_ps;
    uint64_t wait_ps;
    uint8_t input[STAND_IN_INPUT];
    size_t input_length;
};

typedef void (*stand_in_handler)(void *context, uint32_t kind, const uint8_t *payload,
                                 uint32_t length);

static inline uint32_t load32(const uint8_t *bytes)
{
    return bytes[0] | (uint32_t)bytes[1] << 8 | (uint32_t)bytes[2] << 16 |
           (uint32_t)bytes[3] << 24;
}

static inline void store32(uint8_t *bytes, uint32_t value)
{
    for (int i = 0; i < 4; i++)
        bytes[i] = (uint8_t)(value >> (8 * i));
}

static inline double wall_seconds(void)
{
    struct timespec now;

    clock_gettime(CLOCK_MONOTONIC, &now);
    return (double)now.tv_sec + (double)now.tv_nsec * 1e-9;
}

static inline void pause_wall_us(long microseconds)
{
    struct timespec time = {0, microseconds * 1000};

    nanosleep(&time, NULL);
}

/* the program's binary, beside the tests in the build folder */
static inline void program_path(char *path, size_t size, const char *test, const char *name)
{
    const char *slash = strrchr(test, '/');
    int folder = slash ? (int)(slash - test) : 1;

    snprintf(path, size, "%.*s/../bin/%s", folder, slash ? test : ".", name);
}

static inline void stand_in_file(const struct stand_in *stand_in, char *path, size_t size,
                                 const char *name)
{
    snprintf(path, size, "%s/%s", stand_in->folder, name);
}

static inline bool stand_in_open(struct stand_in *stand_in, const char *socket_name)
{
    struct sockaddr_un address;

    memset(stand_in, 0, sizeof *stand_in);
    stand_in->listener = stand_in->fd = -1;
    snprintf(stand_in->folder, sizeof stand_in->folder, "/tmp/rbm-apps.XXXXXX");
    if (mkdtemp(stand_in->folder) == NULL)
        return false;
    snprintf(stand_in->socket_path, sizeof stand_in->socket_path, "%s/%s", stand_in->folder,
             socket_name);

    memset(&address, 0, sizeof address);
    address.sun_family = AF_UNIX;
    if (strlen(stand_in->socket_path) >= sizeof address.sun_path)
        return false;
    memcpy(address.sun_path, stand_in->socket_path, strlen(stand_in->socket_path));
    stand_in->listener = socket(AF_UNIX, SOCK_STREAM, 0);
    return stand_in->listener >= 0 &&
           bind(stand_in->listener, (struct sockaddr *)&address, sizeof address) == 0 &&
           listen(stand_in->listener, 1) == 0;
}

/* start a program with its stdout and stderr in NAME.out and NAME.err of the folder */
static inline pid_t stand_in_start(const struct stand_in *stand_in, const char *name,
                                   char *const *arguments)
{
    char out[128];
    char err[128];
    pid_t pid;

    snprintf(out, sizeof out, "%s/%s.out", stand_in->folder, name);
    snprintf(err, sizeof err, "%s/%s.err", stand_in->folder, name);
    fflush(stdout);
    pid = fork();
    if (pid == 0) {
        int out_fd = open(out, O_WRONLY | O_CREAT | O_TRUNC, 0644);
        int err_fd = open(err, O_WRONLY | O_CREAT | O_TRUNC, 0644);

        if (out_fd < 0 || err_fd < 0)
            _exit(127);
        dup2(out_fd, 1);
        dup2(err_fd, 2);
        close(stand_in->listener);
        if (stand_in->fd >= 0)
            close(stand_in->fd);
        execv(arguments[0], arguments);
        fprintf(stderr, "cannot run %s: %s\n", arguments[0], strerror(errno));
        _exit(127);
    }
    return pid;
}

/* start the program served, with its output in program.out and program.err */
static inline bool stand_in_spawn(struct stand_in *stand_in, char *const *arguments)
{
    stand_in->pid = stand_in_start(stand_in, "program", arguments);
    return stand_in->pid > 0;
}

static inline bool stand_in_reap(struct stand_in *stand_in)
{
    int status;

    if (stand_in->ended)
        return true;
    if (stand_in->pid <= 0 || waitpid(stand_in->pid, &status, WNOHANG) != stand_in->pid)
        return false;
    stand_in->ended = true;
    stand_in->exit_status = WIFEXITED(status) ? WEXITSTATUS(status) : 128 + WTERMSIG(status);
    return true;
}

static inline bool stand_in_send(struct stand_in *stand_in, uint32_t kind, const void *payload,
                                 uint32_t length)
{
    uint8_t message[16 + RBM_SOCKET_FRAME_MAX];
    size_t total = 16 + length;
    size_t done = 0;

    if (stand_in->closed || length > RBM_SOCKET_FRAME_MAX)
        return false;
    store32(message, kind);
    store32(message + 4, length);
    store32(message + 8, (uint32_t)stand_in->now_ps);
    store32(message + 12, (uint32_t)(stand_in->now_ps >> 32));
    if (length)
        memcpy(message + 16, payload, length);
    while (done < total) {
        ssize_t written = send(stand_in->fd, message + done, total - done, MSG_NOSIGNAL);

        if (written < 0 && errno == EINTR)
            continue;
        if (written <= 0) {
            stand_in->closed = true;
            return false;
        }
        done += (size_t)written;
    }
    return true;
}

/* words go out in messages of at most 256 words */
static inline bool stand_in_send_words(struct stand_in *stand_in, const uint32_t *words,
                                       size_t count)
{
    uint8_t payload[4 * 256];

    while (count > 0) {
        size_t part = count > 256 ? 256 : count;

        for (size_t i = 0; i < part; i++)
            store32(payload + 4 * i, words[i]);
        if (!stand_in_send(stand_in, RBM_SOCKET_WORDS, payload, (uint32_t)(4 * part)))
            return false;
        words += part;
        count -= part;
    }
    return true;
}

/* wait for the program to connect, then give it the first TIME */
static inline bool stand_in_accept(struct stand_in *stand_in)
{
    double give_up = wall_seconds() + STAND_IN_WALL_SECONDS;

    while (wall_seconds() < give_up) {
        struct pollfd ready = {.fd = stand_in->listener, .events = POLLIN};

        if (stand_in_reap(stand_in))
            return false;
        if (poll(&ready, 1, 10) == 1) {
            stand_in->fd = accept(stand_in->listener, NULL, NULL);
            return stand_in->fd >= 0 && stand_in_send(stand_in, RBM_SOCKET_TIME, NULL, 0);
        }
    }
    return false;
}

/* take every whole message that has come */
static inline void stand_in_read(struct stand_in *stand_in, stand_in_handler handler,
                                 void *context)
{
    for (;;) {
        ssize_t got;
        size_t used = 0;

        got = recv(stand_in->fd, stand_in->input + stand_in->input_length,
                   sizeof stand_in->input - stand_in->input_length, MSG_DONTWAIT);
        if (got == 0)
            stand_in->closed = true;
        if (got <= 0)
            return;
        stand_in->input_length += (size_t)got;

        while (stand_in->input_length - used >= 16) {
            const uint8_t *header = stand_in->input + used;
            uint32_t kind = load32(header);
            uint32_t length = load32(header + 4);

            if (length > sizeof stand_in->input - 16) {
                stand_in->closed = true;
                return;
            }
            if (stand_in->input_length - used < 16 + length)
                break;
            if (kind == RBM_SOCKET_WAIT && length == 8) {
                uint64_t wait_ps = load32(header + 16) | (uint64_t)load32(header + 20) << 32;

                if (wait_ps > stand_in->now_ps &&
                    (stand_in->wait_ps <= stand_in->now_ps || wait_ps < stand_in->wait_ps))
                    stand_in->wait_ps = wait_ps;
            } else if (handler != NULL) {
                handler(context, kind, header + 16, length);
            }
            used += 16 + length;
        }
        memmove(stand_in->input, stand_in->input + used, stand_in->input_length - used);
        stand_in->input_length -= used;
    }
}

/* The stand-in runs in step with the program rather than free: it moves the
   time on only once the program has read every message, so that a signal is
   acted on after a known time and never after a frame sent later. */
static inline bool stand_in_step(struct stand_in *stand_in, stand_in_handler handler,
                                 void *context)
{
    double give_up = wall_seconds() + STAND_IN_WALL_SECONDS;
    uint64_t next_ps;

    for (;;) {
        int queued = 0;

        stand_in_read(stand_in, handler, context);
        if (stand_in->closed)
            return false;
        if (ioctl(stand_in->fd, TIOCOUTQ, &queued) != 0 || queued == 0)
            break;
        if (wall_seconds() > give_up || stand_in_reap(stand_in))
            return false;
        pause_wall_us(10);
    }

    next_ps = (stand_in->now_ps / RBM_SOCKET_TIME_STEP_PS + 1) * RBM_SOCKET_TIME_STEP_PS;
    if (stand_in->wait_ps > stand_in->now_ps && stand_in->wait_ps < next_ps)
        next_ps = stand_in->wait_ps;
    stand_in->now_ps = next_ps;
    return stand_in_send(stand_in, RBM_SOCKET_TIME, NULL, 0);
}

/* let simulated time pass; false if the program stopped reading */
static inline bool stand_in_run_us(struct stand_in *stand_in, uint64_t microseconds,
                                   stand_in_handler handler, void *context)
{
    uint64_t until = stand_in->now_ps + microseconds * 1000000u;

    while (stand_in->now_ps < until)
        if (!stand_in_step(stand_in, handler, context))
            return false;
    return true;
}

/* wait in wall time until the program has taken a signal: it is no longer pending */
static inline bool signal_taken(pid_t pid, int signal_number)
{
    double give_up = wall_seconds() + STAND_IN_WALL_SECONDS;
    char path[64];

    snprintf(path, sizeof path, "/proc/%d/status", (int)pid);
    while (wall_seconds() < give_up) {
        FILE *status = fopen(path, "r");
        char line[256];
        bool pending = false;
        bool found = false;

        if (status == NULL)
            return false;
        while (fgets(line, sizeof line, status) != NULL) {
            if (strncmp(line, "SigPnd:", 7) == 0 || strncmp(line, "ShdPnd:", 7) == 0) {
                unsigned long long mask = strtoull(line + 7, NULL, 16);

                found = true;
                if (mask >> (signal_number - 1) & 1)
                    pending = true;
            }
        }
        fclose(status);
        if (found && !pending)
            return true;
        pause_wall_us(200);
    }
    return false;
}

static inline bool stand_in_signal(struct stand_in *stand_in, int signal_number)
{
    return !stand_in->ended && kill(stand_in->pid, signal_number) == 0 &&
           signal_taken(stand_in->pid, signal_number);
}

/* run until the program ends, at most `microseconds` of simulated time */
static inline bool stand_in_until_exit(struct stand_in *stand_in, uint64_t microseconds,
                                       stand_in_handler handler, void *context)
{
    uint64_t until = stand_in->now_ps + microseconds * 1000000u;
    double give_up = wall_seconds() + STAND_IN_WALL_SECONDS;

    while (!stand_in_reap(stand_in) && stand_in->now_ps < until)
        if (!stand_in_step(stand_in, handler, context))
            break;
    while (!stand_in_reap(stand_in) && wall_seconds() < give_up)
        pause_wall_us(1000);
    if (!stand_in->closed)
        stand_in_read(stand_in, handler, context);
    return stand_in->ended;
}

/* the time of a log line "PREFIX N ns", written exactly so */
static inline bool marker_time(const char *line, const char *prefix, uint64_t *time_ns)
{
    size_t length = strlen(prefix);
    char *end;

    if (strncmp(line, prefix, length) != 0 || line[length] < '0' || line[length] > '9')
        return false;
    *time_ns = strtoull(line + length, &end, 10);
    return strcmp(end, " ns\n") == 0;
}

/* the text after "key = " on the last such line of a file in the folder, without its newline */
static inline bool file_report_line(const struct stand_in *stand_in, const char *name,
                                    const char *key, char *value, size_t size)
{
    char path[128];
    char line[256];
    size_t length = strlen(key);
    bool found = false;
    FILE *report;

    stand_in_file(stand_in, path, sizeof path, name);
    report = fopen(path, "r");
    if (report == NULL)
        return false;
    while (fgets(line, sizeof line, report) != NULL)
        if (strncmp(line, key, length) == 0 && strncmp(line + length, " = ", 3) == 0) {
            snprintf(value, size, "%s", line + length + 3);
            value[strcspn(value, "\n")] = '\0';
            found = true;
        }
    fclose(report);
    return found;
}

/* the same on the report of the program served */
static inline bool report_line(const struct stand_in *stand_in, const char *key, char *value,
                               size_t size)
{
    return file_report_line(stand_in, "program.out", key, value, size);
}

static inline bool report_value(const struct stand_in *stand_in, const char *key,
                                uint64_t *value)
{
    char text[256];

    if (!report_line(stand_in, key, text, sizeof text))
        return false;
    *value = strtoull(text, NULL, 0);
    return true;
}

static inline bool report_is(const struct stand_in *stand_in, const char *key, uint64_t expected)
{
    uint64_t value = 0;

    return report_value(stand_in, key, &value) && value == expected;
}

static inline bool report_text(const struct stand_in *stand_in, const char *key,
                               const char *expected)
{
    char text[256];

    return report_line(stand_in, key, text, sizeof text) && strcmp(text, expected) == 0;
}

static inline void show_file(const struct stand_in *stand_in, const char *name)
{
    char path[128];
    char line[512];
    FILE *file;

    stand_in_file(stand_in, path, sizeof path, name);
    file = fopen(path, "r");
    if (file == NULL)
        return;
    printf("  --- %s\n", name);
    while (fgets(line, sizeof line, file) != NULL)
        printf("  | %s", line);
    fclose(file);
}

/* stop the program if it still runs and remove the folder, showing its output after a failure */
static inline void stand_in_close(struct stand_in *stand_in, bool show, const char *const *files)
{
    if (stand_in->pid > 0 && !stand_in_reap(stand_in)) {
        kill(stand_in->pid, SIGKILL);
        waitpid(stand_in->pid, NULL, 0);
    }
    if (show) {
        show_file(stand_in, "program.out");
        show_file(stand_in, "program.err");
    }
    if (stand_in->fd >= 0)
        close(stand_in->fd);
    if (stand_in->listener >= 0)
        close(stand_in->listener);
    unlink(stand_in->socket_path);
    for (const char *const *name = files; name != NULL && *name != NULL; name++) {
        char path[128];

        stand_in_file(stand_in, path, sizeof path, *name);
        unlink(path);
    }
    for (const char *const *name = (const char *const[]){"program.out", "program.err", NULL};
         *name != NULL; name++) {
        char path[128];

        stand_in_file(stand_in, path, sizeof path, *name);
        unlink(path);
    }
    rmdir(stand_in->folder);
}

#endif

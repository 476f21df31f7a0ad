/* Library test checks */
#ifndef LIB_CHECK_H
#define LIB_CHECK_H

#include <stdbool.h>
#include <stdint.h>

/* Checks are named, so that --break NAME flips the expected value of one
   check and shows that it is able to fail. */
void check_options(int argc, char **argv);
bool check_listing(void);

/* Run one case in a child process, so a crash or hang in the library
   fails that case alone. */
void check_run(const char *name, void (*body)(void));
int check_finish(void);

bool check_equal(const char *name, uint64_t seen, uint64_t expected, const char *format, ...)
    __attribute__((format(printf, 4, 5)));
bool check_true(const char *name, bool condition, const char *format, ...)
    __attribute__((format(printf, 3, 4)));
bool check_words(const char *name, const uint32_t *seen, uint64_t seen_count,
                 const uint32_t *expected, uint64_t expected_count);
void note(const char *format, ...) __attribute__((format(printf, 1, 2)));

#endif

/* Program test checks */
#ifndef APPS_CHECK_H
#define APPS_CHECK_H

#include <stdio.h>

static int failures;
static int checks;

#define CHECK(condition)                                                                   \
    do {                                                                                   \
        checks++;                                                                          \
        if (!(condition)) {                                                                \
            failures++;                                                                    \
            printf("  FAIL %s:%d: %s\n", __FILE__, __LINE__, #condition);                  \
        }                                                                                  \
    } while (0)

#endif

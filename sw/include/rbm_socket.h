/* Simulator and control socket messages */
#ifndef RBM_SOCKET_H
#define RBM_SOCKET_H

#include <stdint.h>

/* every message is this header and then `length` bytes, little endian */
struct rbm_socket_header {
    uint32_t kind;
    uint32_t length;
    uint64_t time_ps;
};

enum rbm_socket_kind {
    RBM_SOCKET_TIME    = 1,
    RBM_SOCKET_WORDS   = 2,
    RBM_SOCKET_FRAME   = 3,
    RBM_SOCKET_PHY     = 4,
    RBM_SOCKET_REFUSED = 5,
    RBM_SOCKET_WAIT    = 6
};

enum rbm_socket_phy_action {
    RBM_PHY_DROP    = 1,
    RBM_PHY_CORRUPT = 2
};

#define RBM_SOCKET_TIME_STEP_PS   1000000ull
#define RBM_SOCKET_FRAME_MIN      60u
#define RBM_SOCKET_FRAME_MAX      1514u

#endif

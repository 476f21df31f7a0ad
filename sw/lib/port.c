/* Port transport */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "internal.h"

struct rbm_port {
    struct rbm_port_transport transport;
    bool builtin;
    char text[RBM_TEXT_SIZE];
};

struct rbm_port *rbm_port_open_transport(const struct rbm_port_transport *transport)
{
    struct rbm_port *port;

    if (transport == NULL || transport->send == NULL || transport->receive == NULL ||
        transport->now == NULL) {
        snprintf(open_failure, sizeof open_failure, "port transport without send, receive or now");
        return NULL;
    }
    port = calloc(1, sizeof *port);
    if (port == NULL) {
        snprintf(open_failure, sizeof open_failure, "out of memory");
        return NULL;
    }
    port->transport = *transport;
    return port;
}

struct rbm_port *rbm_port_open(const char *name)
{
    struct rbm_port_transport transport;
    struct rbm_port *port;
    int result;

    memset(&transport, 0, sizeof transport);
    if (name != NULL && strncmp(name, "sim:", 4) == 0 && name[4] != '\0') {
        result = sim_port_open(name + 4, &transport, open_failure);
    } else if (name != NULL && strncmp(name, "raw:", 4) == 0 && name[4] != '\0') {
        result = raw_port_open(name + 4, &transport, open_failure);
    } else {
        snprintf(open_failure, sizeof open_failure,
                 "port transport '%s' is not sim:PATH or raw:IFNAME", name ? name : "");
        return NULL;
    }
    if (result != RBM_OK)
        return NULL;

    port = rbm_port_open_transport(&transport);
    if (port == NULL) {
        transport.close(transport.context);
        return NULL;
    }
    port->builtin = true;
    return port;
}

static int port_failure(struct rbm_port *port, int result, const char *what)
{
    if (port->builtin)
        snprintf(port->text, sizeof port->text, "%s: %.480s", what,
                 ((const struct transport_base *)port->transport.context)->text);
    else
        snprintf(port->text, sizeof port->text, "%s: transport returned %s", what,
                 rbm_result_name(result));
    return result;
}

int rbm_port_send(struct rbm_port *port, const void *frame, size_t length)
{
    int result = port->transport.send(port->transport.context, frame, length);

    return result == RBM_OK ? RBM_OK : port_failure(port, result, "send");
}

long rbm_port_receive(struct rbm_port *port, void *frame, size_t capacity, uint64_t deadline_ns)
{
    long result = port->transport.receive(port->transport.context, frame, capacity, deadline_ns);

    return result >= 0 ? result : port_failure(port, (int)result, "receive");
}

uint64_t rbm_port_now(struct rbm_port *port)
{
    return port->transport.now(port->transport.context);
}

int rbm_port_phy(struct rbm_port *port, unsigned action, uint32_t count)
{
    int result;

    if (port->transport.phy == NULL) {
        snprintf(port->text, sizeof port->text, "this port transport has no PHY control");
        return RBM_ERROR_ARGUMENT;
    }
    result = port->transport.phy(port->transport.context, action, count);
    return result == RBM_OK ? RBM_OK : port_failure(port, result, "phy");
}

const char *rbm_port_error_text(const struct rbm_port *port)
{
    return port->text;
}

void rbm_port_close(struct rbm_port *port)
{
    if (port == NULL)
        return;
    if (port->transport.close != NULL)
        port->transport.close(port->transport.context);
    free(port);
}

/* Register list */
#include <strings.h>

#include "internal.h"

static const struct rbm_register_info registers[] = {
#define RBM_REGISTER(name, address, access) { #name, address, RBM_##access },
#include "registers.def"
#undef RBM_REGISTER
};

#define RBM_REGISTER(name, address, access) RBM_COUNTED_##access(name, address)
#define RBM_COUNTED_RO(name, address)
#define RBM_COUNTED_RW(name, address)
#define RBM_COUNTED_WO(name, address)
#define RBM_COUNTED_CNT(name, address) { #name, address },

static const struct {
    const char *name;
    uint16_t address;
} counters[] = {
#include "registers.def"
};

#undef RBM_REGISTER

size_t rbm_register_count(void)
{
    return sizeof registers / sizeof registers[0];
}

const struct rbm_register_info *rbm_register_at(size_t index)
{
    return index < rbm_register_count() ? &registers[index] : NULL;
}

const struct rbm_register_info *rbm_register_find(const char *name)
{
    for (size_t i = 0; i < rbm_register_count(); i++)
        if (strcasecmp(registers[i].name, name) == 0)
            return &registers[i];
    return NULL;
}

const struct rbm_register_info *rbm_register_by_address(uint16_t address)
{
    for (size_t i = 0; i < rbm_register_count(); i++)
        if (registers[i].address == address)
            return &registers[i];
    return NULL;
}

const char *rbm_counter_name(enum rbm_counter counter)
{
    return (size_t)counter < RBM_COUNTERS ? counters[counter].name : NULL;
}

uint16_t rbm_counter_address(enum rbm_counter counter)
{
    return (size_t)counter < RBM_COUNTERS ? counters[counter].address : 0;
}

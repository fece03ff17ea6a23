// ============================================================================
// reset_x_state.c  --  random start state for the reset X simulation
// ============================================================================

// $randomise_registers(scope, seed [, module name ...]) writes random 0 and 1
// values into every variable below scope. Arrays inside the named modules
// keep their X, so SRAM contents stay unknown as a powered-up macro's do.

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sv_vpi_user.h>

#define MAX_KEPT 8

static unsigned int random_state;
static const char *kept_modules[MAX_KEPT];
static int kept_count;
static int variables_written;
static int words_written;

static unsigned int next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
}

static void write_random(vpiHandle variable)
{
    int size = vpi_get(vpiSize, variable);
    char *bits;
    s_vpi_value value;

    if (size <= 0) {
        return;
    }
    bits = malloc(size + 1);
    for (int index = 0; index < size; index++) {
        bits[index] = (next_random() >> 7) & 1 ? '1' : '0';
    }
    bits[size] = '\0';
    value.format = vpiBinStrVal;
    value.value.str = bits;
    vpi_put_value(variable, &value, NULL, vpiNoDelay);
    free(bits);
}

static int is_kept(vpiHandle scope)
{
    const char *name;

    if (vpi_get(vpiType, scope) != vpiModule) {
        return 0;
    }
    name = vpi_get_str(vpiDefName, scope);
    for (int index = 0; index < kept_count; index++) {
        if (name && strcmp(name, kept_modules[index]) == 0) {
            return 1;
        }
    }
    return 0;
}

// ----------------------------------------------------------------------------
// Scope walk
// ----------------------------------------------------------------------------

static void walk(vpiHandle scope, int keep_arrays)
{
    static const int scalar_types[] = {vpiReg, vpiBitVar};
    static const int array_types[]  = {vpiRegArray, vpiMemory};
    static const int scope_types[]  = {vpiModule, vpiInternalScope};
    vpiHandle iterator;
    vpiHandle item;
    int kept = keep_arrays || is_kept(scope);

    for (unsigned kind = 0; kind < sizeof scalar_types / sizeof scalar_types[0]; kind++) {
        iterator = vpi_iterate(scalar_types[kind], scope);
        while (iterator && (item = vpi_scan(iterator))) {
            write_random(item);
            variables_written++;
        }
    }

    for (unsigned kind = 0; kind < sizeof array_types / sizeof array_types[0] && !kept; kind++) {
        iterator = vpi_iterate(array_types[kind], scope);
        while (iterator && (item = vpi_scan(iterator))) {
            vpiHandle words = vpi_iterate(vpiReg, item);
            vpiHandle word;
            if (!words) {
                words = vpi_iterate(vpiMemoryWord, item);
            }
            while (words && (word = vpi_scan(words))) {
                write_random(word);
                words_written++;
            }
        }
    }

    // Automatic functions hold no state, so their scopes are skipped
    for (unsigned kind = 0; kind < sizeof scope_types / sizeof scope_types[0]; kind++) {
        iterator = vpi_iterate(scope_types[kind], scope);
        while (iterator && (item = vpi_scan(iterator))) {
            int type = vpi_get(vpiType, item);
            if (type == vpiFunction || type == vpiTask) {
                continue;
            }
            walk(item, kept);
        }
    }
}

// ----------------------------------------------------------------------------
// System task
// ----------------------------------------------------------------------------

static PLI_INT32 randomise_registers(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle scope;
    vpiHandle argument;
    s_vpi_value value;
    (void)data;

    scope = arguments ? vpi_scan(arguments) : NULL;
    argument = scope ? vpi_scan(arguments) : NULL;
    if (!argument) {
        vpi_printf("$randomise_registers: needs a scope and a seed\n");
        vpi_control(vpiFinish, 1);
        return 0;
    }
    value.format = vpiIntVal;
    vpi_get_value(argument, &value);
    random_state = (unsigned int)value.value.integer * 2654435761u + 1u;

    kept_count = 0;
    while ((argument = vpi_scan(arguments)) && kept_count < MAX_KEPT) {
        value.format = vpiStringVal;
        vpi_get_value(argument, &value);
        kept_modules[kept_count++] = strdup(value.value.str);
    }

    variables_written = 0;
    words_written = 0;
    walk(scope, 0);
    vpi_printf("random start state: %d variables and %d array words written\n", variables_written,
               words_written);
    return 0;
}

static void register_tasks(void)
{
    s_vpi_systf_data task = {vpiSysTask, 0, "$randomise_registers", randomise_registers, NULL, NULL, NULL};
    vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_tasks, NULL};

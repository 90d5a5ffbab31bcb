// Gate-level run that writes the SAIF of a measurement window

#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static VerilatedContext* context = nullptr;
static VerilatedSaifC* saif = nullptr;
static std::string window_file;
static std::string start_file;
static uint64_t last_dump = 0;
static bool dumped = false;
static int windows_closed = 0;

static std::string plusarg(const char* name) {
    const std::string prefix = std::string("+") + name + "=";
    const std::string found = context->commandArgsPlusMatch((std::string(name) + "=").c_str());
    return found.size() > prefix.size() ? found.substr(prefix.size()) : "";
}

static void dump() {
    if (dumped && context->time() <= last_dump) return;
    saif->dump(context->time());
    last_dump = context->time();
    dumped = true;
}

// A SAIF counts a net that is high at its opening as one transition. The
// snapshot of that instant goes to its own file, and the counts of the
// window are taken net by net against it.
static void open_window() {
    saif->open(start_file.c_str());
    dumped = false;
    dump();
    saif->close();
    saif->open(window_file.c_str());
    dumped = false;
    dump();
    std::printf("power: window opened at %.3f ns\n", context->time() / 1000.0);
}

static void close_window() {
    dumped = false;
    dump();
    saif->close();
    windows_closed++;
    std::printf("power: window closed at %.3f ns\n", context->time() / 1000.0);
}

// The bench opens and closes the window. A bench without these calls runs
// with +power_whole, and its window is the whole run.
extern "C" void power_window(int open) {
    if (open && !saif->isOpen()) open_window();
    else if (!open && saif->isOpen()) close_window();
}

int main(int argc, char** argv) {
    context = new VerilatedContext;
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    window_file = plusarg("power_saif");
    start_file = plusarg("power_start_saif");
    if (window_file.empty() || start_file.empty()) {
        std::fprintf(stderr, "power: +power_saif=FILE and +power_start_saif=FILE are required\n");
        return 2;
    }
    const bool whole = !std::string(context->commandArgsPlusMatch("power_whole")).empty();

    std::unique_ptr<Vbench> top{new Vbench{context}};
    saif = new VerilatedSaifC;
    top->trace(saif, 99);
    if (whole) open_window();

    while (!context->gotFinish()) {
        top->eval();
        if (saif->isOpen()) dump();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (whole && saif->isOpen()) close_window();
    top->final();

    if (!context->gotFinish()) {
        std::fprintf(stderr, "power: the bench stopped with nothing left to run and no $finish\n");
        return 1;
    }
    if (windows_closed != 1) {
        std::fprintf(stderr, "power: %d measurement windows closed, exactly one expected\n", windows_closed);
        return 1;
    }
    return 0;
}

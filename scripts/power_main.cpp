// Bench main with a switching activity window

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vcgeq_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Read a plusarg given as +NAME=VALUE, or return the default
static std::string plusarg(VerilatedContext& context, const std::string& name, const std::string& fallback) {
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    const std::string prefix = "+" + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) return fallback;
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vcgeq_tb>(context.get(), "");

    // Convert the window from ns to simulator ticks
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string file = plusarg(*context, "saif_file", "");
    const double start_ns = std::atof(plusarg(*context, "saif_start_ns", "0").c_str());
    const double end_ns = std::atof(plusarg(*context, "saif_end_ns", "-1").c_str());
    const uint64_t start = static_cast<uint64_t>(std::llround(start_ns * ticks_per_ns));
    const uint64_t end = end_ns < 0 ? UINT64_MAX : static_cast<uint64_t>(std::llround(end_ns * ticks_per_ns));

    auto trace = std::make_unique<VerilatedSaifC>();
    if (!file.empty()) top->trace(trace.get(), 99);

    // Run the bench, tracing only inside the window
    bool tracing = false;
    bool traced = false;
    uint64_t opened = 0;
    uint64_t closed = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !tracing && !traced && now >= start) {
            trace->open(file.c_str());
            tracing = true;
            opened = now;
        }
        if (tracing) trace->dump(now);
        if (tracing && now >= end) {
            trace->close();
            tracing = false;
            traced = true;
            closed = now;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) {
        closed = context->time();
        trace->close();
        traced = true;
    }
    top->final();

    // Report the window in ticks, which the trace file's durations need
    if (traced)
        std::printf("power_main: traced ticks %llu to %llu of %.0f per ns\n", (unsigned long long)opened,
                    (unsigned long long)closed, ticks_per_ns);
    return context->gotFinish() ? 0 : 1;
}

// Bench driver with a switching-activity window

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vadwa_acq_tb.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vadwa_acq_tb> bench{new Vadwa_acq_tb{context.get(), ""}};

    // Read the window, in nanoseconds, and the activity file
    const std::string file = plusarg(context.get(), "power_saif");
    const std::string start_text = plusarg(context.get(), "power_start_ns");
    const std::string end_text = plusarg(context.get(), "power_end_ns");
    const double start_ns = start_text.empty() ? 0.0 : std::stod(start_text);
    const double end_ns = end_text.empty() ? 0.0 : std::stod(end_text);
    const double ns_per_tick = std::pow(10.0, context->timeprecision() + 9);

    VerilatedSaifC saif;
    bool tracing = false;
    bool traced = file.empty();
    uint64_t start_tick = 0;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t tick = context->time();
        const double now_ns = static_cast<double>(tick) * ns_per_tick;

        // Open the activity file at the first time step inside the window
        if (!traced && !tracing && now_ns >= start_ns) {
            saif.dumpvars(99, "adwa_acq_tb.dut");
            bench->trace(&saif, 99);
            saif.open(file.c_str());
            tracing = true;
            start_tick = tick;
        }
        if (tracing) saif.dump(tick);

        // Close it at the first time step past the window
        if (tracing && now_ns >= end_ns) {
            saif.close();
            tracing = false;
            traced = true;
            VL_PRINTF("power: activity window %llu to %llu ticks of %g ns\n",
                      static_cast<unsigned long long>(start_tick),
                      static_cast<unsigned long long>(tick), ns_per_tick);
        }

        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    // A bench that ends inside the window leaves the file open and unreported
    if (tracing) saif.close();
    bench->final();
    return 0;
}

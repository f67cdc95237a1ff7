// Runs the bench on the netlist and writes the activity between the first
// time steps at or after +saif_open_ns and +saif_close_ns
#include <cmath>
#include <cstdint>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vdscd_tb.h"

namespace {

std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) {
        return "";
    }
    return match.substr(name.size() + 2);
}

}  // namespace

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vdscd_tb> top{new Vdscd_tb{context.get()}};

    // Without a file the bench runs plain, for its verdict and its windows
    const std::string file = plusarg(*context, "saif_file");
    const std::string open_ns = plusarg(*context, "saif_open_ns");
    const std::string close_ns = plusarg(*context, "saif_close_ns");
    if (!file.empty() && (open_ns.empty() || close_ns.empty())) {
        VL_PRINTF("ACTIVITY FAIL: +saif_file= needs +saif_open_ns= and +saif_close_ns=\n");
        return 2;
    }

    // Time steps are in the precision of the design, picoseconds here
    const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t open_step = file.empty() ? 0 : static_cast<uint64_t>(std::stod(open_ns) * steps_per_ns);
    const uint64_t close_step = file.empty() ? 0 : static_cast<uint64_t>(std::stod(close_ns) * steps_per_ns);

    // The trace counts its durations from time zero and takes a toggle for
    // every bit that is high when it opens. A second run that closes in the
    // step that it opens holds exactly those, and is subtracted.
    std::unique_ptr<VerilatedSaifC> trace;
    bool done = file.empty();
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!done && !trace && now >= open_step) {
            trace.reset(new VerilatedSaifC);
            top->trace(trace.get(), 99);
            trace->open(file.c_str());
            VL_PRINTF("ACTIVITY opened at %.3f ns\n", now / steps_per_ns);
        }
        if (trace) {
            trace->dump(now);
            if (now >= close_step) {
                trace->close();
                trace.reset();
                done = true;
                VL_PRINTF("ACTIVITY closed at %.3f ns\n", now / steps_per_ns);
                break;
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    if (!done) {
        VL_PRINTF("ACTIVITY FAIL: the run ended before %s ns\n", close_ns.c_str());
        return 1;
    }
    top->final();
    return 0;
}

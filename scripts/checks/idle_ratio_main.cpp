// ============================================================================
// idle_ratio_main.cpp : testbench driver with windowed SAIF activity
// ============================================================================
// usage: Vldm_tb +test=workload [+activity_dir=DIR +load_ns=START,END +idle_ns=START,END
//        +trace_activity=GROUPS]
// Without a window the run is the plain testbench. Each window gets its own
// SAIF file, DIR/load.saif and DIR/idle.saif.

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vldm_tb.h"
#include "Vldm_tb__Syms.h"
#include "Vldm_tb___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

struct Window {
  std::string name;
  uint64_t start = 0;
  uint64_t end = 0;
  std::unique_ptr<VerilatedSaifC> trace;
  bool open = false;
  bool done = false;
};

std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string match = context.commandArgsPlusMatch(name.c_str());
  const std::string prefix = "+" + name + "=";
  if (match.compare(0, prefix.size(), prefix) != 0) {
    return "";
  }
  return match.substr(prefix.size());
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vldm_tb>(context.get());

  // windows in simulator ticks
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const std::string directory = plusarg(*context, "activity_dir");
  std::vector<Window> windows;
  for (const char* name : {"load", "idle"}) {
    const std::string value = plusarg(*context, std::string(name) + "_ns");
    if (value.empty()) {
      continue;
    }
    double start_ns = 0.0;
    double end_ns = 0.0;
    if (directory.empty() || std::sscanf(value.c_str(), "%lf,%lf", &start_ns, &end_ns) != 2
        || end_ns <= start_ns) {
      std::fprintf(stderr, "idle_ratio_main: bad window +%s_ns=%s or no +activity_dir\n", name,
                   value.c_str());
      return 2;
    }
    Window window;
    window.name = name;
    window.start = static_cast<uint64_t>(std::llround(start_ns * ticks_per_ns));
    window.end = static_cast<uint64_t>(std::llround(end_ns * ticks_per_ns));
    window.trace = std::make_unique<VerilatedSaifC>();
    bench->trace(window.trace.get(), 99);
    windows.push_back(std::move(window));
  }

  // Verilator 5.046 sets no trace activity after the last statement of a
  // testbench loop, such as the falling core_clk edge, so the clock and the
  // pins on its net would read as stuck. The activity groups of the timing
  // processes, given by +trace_activity (a list or "all"), are marked
  // before every dump.
  auto& flags = bench->rootp->__Vm_traceActivity;
  const size_t flag_count = sizeof(flags) / sizeof(flags[0]);
  std::vector<size_t> forced;
  const std::string groups = plusarg(*context, "trace_activity");
  if (groups == "all") {
    for (size_t index = 0; index < flag_count; ++index) {
      forced.push_back(index);
    }
  } else if (!groups.empty()) {
    size_t position = 0;
    while (position < groups.size()) {
      const size_t comma = std::min(groups.find(',', position), groups.size());
      const unsigned long index = std::stoul(groups.substr(position, comma - position));
      if (index >= flag_count) {
        std::fprintf(stderr, "idle_ratio_main: activity group %lu of %zu does not exist\n", index,
                     flag_count);
        return 2;
      }
      forced.push_back(index);
      position = comma + 1;
    }
  }

  auto dump = [&](Window& window, uint64_t time) {
    for (const size_t index : forced) {
      flags[index] = 1;
    }
    bench->rootp->vlSymsp->__Vm_activity = true;
    window.trace->dump(time);
  };

  // SAIF times are taken from the window start, so that its DURATION and
  // T0 cover the window alone. The file still counts one toggle for a bit
  // that is 1 when the window opens, at most one per bit and window.
  auto advance = [&](uint64_t next) {
    for (auto& window : windows) {
      if (!window.open && !window.done && next >= window.start) {
        window.trace->open((directory + "/" + window.name + ".saif").c_str());
        window.open = true;
        if (next > window.start) {
          dump(window, 0);
        }
      }
      if (window.open && next >= window.end) {
        dump(window, window.end - window.start);
        window.trace->close();
        window.open = false;
        window.done = true;
      }
    }
  };

  while (!context->gotFinish()) {
    bench->eval();
    for (auto& window : windows) {
      if (window.open && context->time() >= window.start) {
        dump(window, context->time() - window.start);
      }
    }
    if (!bench->eventsPending()) {
      break;
    }
    const uint64_t next = bench->nextTimeSlot();
    advance(next);
    context->time(next);
  }
  bench->final();

  for (auto& window : windows) {
    if (!window.done) {
      std::fprintf(stderr, "idle_ratio_main: the run ended at %" PRIu64
                   " ticks, before the %s window closed\n", context->time(), window.name.c_str());
      return 3;
    }
  }
  return context->gotFinish() ? 0 : 4;
}

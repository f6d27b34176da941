#include <cstdio>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vpower.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Mark {
  uint64_t time;
  std::string name;
  bool opens;
};

// Windows come as +power_windows=NAME:START_NS:END_NS,... in the order they occur.
static std::vector<Mark> parse_windows(const std::string& text, double ticks_per_ns) {
  std::vector<Mark> marks;
  std::stringstream list(text);
  std::string window;
  while (std::getline(list, window, ',')) {
    std::stringstream fields(window);
    std::string name, start, end;
    std::getline(fields, name, ':');
    std::getline(fields, start, ':');
    std::getline(fields, end, ':');
    if (name.empty() || start.empty() || end.empty()) return {};
    marks.push_back({static_cast<uint64_t>(std::stod(start) * ticks_per_ns + 0.5), name, true});
    marks.push_back({static_cast<uint64_t>(std::stod(end) * ticks_per_ns + 0.5), name, false});
  }
  for (size_t index = 1; index < marks.size(); index++) {
    if (marks[index].time <= marks[index - 1].time) return {};
  }
  return marks;
}

int main(int argc, char** argv, char**) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->traceEverOn(true);
  context->commandArgs(argc, argv);
  const std::unique_ptr<Vpower> top{new Vpower{context.get(), ""}};

  double ticks_per_ns = 1.0;
  for (int exponent = context->timeprecision(); exponent < -9; exponent++) ticks_per_ns *= 10.0;
  const std::string windows_arg = context->commandArgsPlusMatch("power_windows=");
  const std::string folder_arg = context->commandArgsPlusMatch("power_dir=");
  const std::string windows = windows_arg.empty() ? "" : windows_arg.substr(std::string("+power_windows=").size());
  const std::string folder = folder_arg.empty() ? "." : folder_arg.substr(std::string("+power_dir=").size());
  const std::vector<Mark> marks = parse_windows(windows, ticks_per_ns);
  if (marks.empty()) {
    std::printf("POWER WINDOWS FAIL: no usable +power_windows=NAME:START_NS:END_NS,...\n");
    return 1;
  }

  // A SAIF file counts from time zero and takes every bit as low before its first dump, so
  // each window also gets a file opened and closed at its start. Its toggle counts are the
  // bits that were high there, which are taken off the window's own counts later.
  VerilatedSaifC* window = nullptr;
  size_t next = 0;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (window) window->dump(now);
    while (next < marks.size() && marks[next].time <= now) {
      const Mark& mark = marks[next++];
      const std::string base = folder + "/" + mark.name;
      if (mark.opens) {
        VerilatedSaifC* start = new VerilatedSaifC;
        top->trace(start, 99);
        start->open((base + "_start.saif").c_str());
        start->dump(now);
        start->close();
        delete start;
        window = new VerilatedSaifC;
        top->trace(window, 99);
        window->open((base + ".saif").c_str());
        window->dump(now);
        std::printf("POWER WINDOW %s opened at %llu\n", mark.name.c_str(), static_cast<unsigned long long>(now));
      } else {
        window->close();
        delete window;
        window = nullptr;
        std::printf("POWER WINDOW %s closed at %llu\n", mark.name.c_str(), static_cast<unsigned long long>(now));
      }
    }
    if (!top->eventsPending()) break;
    uint64_t then = top->nextTimeSlot();
    // Stop at a window edge even when nothing happens there.
    if (next < marks.size() && marks[next].time < then) then = marks[next].time;
    context->time(then);
  }
  top->final();
  context->statsPrintSummary();
  if (next < marks.size()) {
    std::printf("POWER WINDOWS FAIL: the run ended before window %s\n", marks[next].name.c_str());
    return 1;
  }
  return 0;
}

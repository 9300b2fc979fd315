#include <cstdio>
#include <sstream>
#include <string>
#include <vector>

#include "commands.h"

#ifndef BENCH_CHECKOUT
#define BENCH_CHECKOUT "."
#endif

using namespace bench;

namespace {

const char* const USAGE =
    "usage: mapbench (--sim PATH | --device [--serial S] [--description D]) [--timeout MS] [--retries N]\n"
    "                [--checkout DIR] [--phy-address A,B,C,D] COMMAND [OPTIONS]\n"
    "commands: info, selftest, load, call, seq, trace, window, counters, phy, perf, check\n";

int run(int argc, char** argv)
{
  GlobalOptions options;
  options.checkout = BENCH_CHECKOUT;
  std::vector<std::string> words(argv + 1, argv + argc);
  size_t i = 0;

  // GLOBAL OPTIONS
  auto value = [&](const std::string& name) {
    if (i + 1 >= words.size())
      throw BenchError(EXIT_USAGE, "usage: " + name + " needs a value");
    return words[++i];
  };
  for (; i < words.size() && words[i].rfind("--", 0) == 0; i++) {
    const std::string& word = words[i];
    if (word == "--sim")
      options.sim_path = value(word);
    else if (word == "--device")
      options.use_device = true;
    else if (word == "--serial")
      options.ftdi.serial = value(word);
    else if (word == "--description")
      options.ftdi.description = value(word);
    else if (word == "--timeout")
      options.timeout_ms = int(number_of(value(word), 86400000, word));
    else if (word == "--retries")
      options.retries = int(number_of(value(word), 100, word));
    else if (word == "--checkout")
      options.checkout = value(word);
    else if (word == "--phy-address") {
      std::istringstream in(value(word));
      for (std::string part; std::getline(in, part, ',');)
        options.phy_addresses.push_back(int(number_of(part, 31, "PHY address")));
      if (options.phy_addresses.size() != 4)
        throw BenchError(EXIT_USAGE, "usage: --phy-address takes four addresses");
    } else if (word == "--help") {
      std::printf("%s", USAGE);
      return EXIT_OK;
    } else {
      throw BenchError(EXIT_USAGE, "usage: unknown option " + word);
    }
  }
  if (!options.sim_path.empty() && options.use_device)
    throw BenchError(EXIT_USAGE, "usage: give --sim or --device, not both");
  if (i >= words.size())
    throw BenchError(EXIT_USAGE, std::string("usage: no command\n") + USAGE);

  // COMMANDS
  std::string command = words[i];
  std::vector<std::string> rest(words.begin() + long(i) + 1, words.end());
  Session session(options);
  if (command == "info")
    return command_info(session, Arguments(rest, {}, {}));
  if (command == "selftest")
    return command_selftest(session, Arguments(rest, {"--echo", "--frames", "--frame-source", "--map", "--keep"},
                                                      {"--no-loopback"}));
  if (command == "load")
    return command_load(session, Arguments(rest, {}, {"--dry-run", "--reset", "--no-readback"}));
  if (command == "call")
    return command_call(session, Arguments(rest, {"--operand", "--compare"}, {}));
  if (command == "seq")
    return command_seq(session, Arguments(rest, {"--sequencers", "--entry", "--maps", "--seed", "--key-space",
                                                 "--index-base", "--hot-share", "--hot-index", "--operand", "--rate",
                                                 "--count", "--duration", "--map"},
                                          {}));
  if (command == "trace")
    return command_trace(session, Arguments(rest, {"--frame-source", "--text", "--first", "--records",
                                                   "--store-records", "--out"},
                                            {"--ring"}));
  if (command == "window")
    return command_window(session, Arguments(rest, {"--pretrigger", "--match", "--mask", "--out"}, {}));
  if (command == "counters")
    return command_counters(session, Arguments(rest, {"--entries", "--out"}, {"--clear"}));
  if (command == "phy")
    return command_phy(session, Arguments(rest, {}, {}));
  if (command == "perf")
    return command_perf(session, Arguments(rest, {"--interval", "--save", "--since"}, {}));
  if (command == "check")
    return command_check(Arguments(rest, {"--map", "--trace", "--pcap", "--frame-source", "--count-base",
                                          "--readback", "--stamp-slack"},
                                   {"--strict", "--allow-not-traced", "--wrapped"}));
  throw BenchError(EXIT_USAGE, "usage: unknown command '" + command + "'\n" + USAGE);
}

}

int main(int argc, char** argv)
{
  try {
    return run(argc, argv);
  } catch (const BenchError& error) {
    std::fflush(stdout);
    std::fprintf(stderr, "error: %s\n", error.what());
    return error.exit_code;
  } catch (const std::exception& error) {
    std::fflush(stdout);
    std::fprintf(stderr, "error: %s\n", error.what());
    return EXIT_USAGE;
  }
}

#ifndef BENCH_COMMANDS_H
#define BENCH_COMMANDS_H

#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "device.h"
#include "mapfile.h"
#include "transport.h"

namespace bench {

struct GlobalOptions {
  std::string sim_path;
  bool use_device = false;
  FtdiOptions ftdi;
  int timeout_ms = -1;
  int retries = 2;
  std::string checkout;
  std::vector<int> phy_addresses;                       // empty: search
};

class Session {
public:
  explicit Session(const GlobalOptions& options) : options_(options) {}
  Device& device();                                     // opened and checked on first use
  const GlobalOptions& options() const { return options_; }
  unsigned phy_address(unsigned port);

private:
  GlobalOptions options_;
  std::unique_ptr<Transport> transport_;
  std::unique_ptr<Device> device_;
  std::map<unsigned, unsigned> found_addresses_;
};

// Options of one command: positional words, and options with or without a value
class Arguments {
public:
  Arguments(const std::vector<std::string>& words, const std::set<std::string>& with_value,
            const std::set<std::string>& flags);
  const std::vector<std::string>& positional() const { return positional_; }
  bool has(const std::string& name) const { return options_.count(name) > 0; }
  std::string get(const std::string& name, const std::string& fallback = "") const;
  std::vector<std::string> all(const std::string& name) const;
  uint64_t number(const std::string& name, uint64_t fallback, uint64_t limit) const;

private:
  std::vector<std::string> positional_;
  std::multimap<std::string, std::string> options_;
};

uint64_t number_of(const std::string& text, uint64_t limit, const std::string& what);

int command_info(Session& session, const Arguments& arguments);
int command_selftest(Session& session, const Arguments& arguments);
int command_load(Session& session, const Arguments& arguments);
int command_call(Session& session, const Arguments& arguments);
int command_seq(Session& session, const Arguments& arguments);
int command_trace(Session& session, const Arguments& arguments);
int command_window(Session& session, const Arguments& arguments);
int command_counters(Session& session, const Arguments& arguments);
int command_phy(Session& session, const Arguments& arguments);
int command_perf(Session& session, const Arguments& arguments);
int command_check(const Arguments& arguments);

// Shared by load and selftest; returns the number of read-back differences
unsigned load_maps(Device& device, const MapFile& maps, bool readback, bool quiet);

}

#endif

#ifndef BENCH_BUILD_ID_H
#define BENCH_BUILD_ID_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace bench {

class Sha256 {
public:
  Sha256();
  void update(const uint8_t* data, size_t length);
  void update(const std::string& text) { update(reinterpret_cast<const uint8_t*>(text.data()), text.size()); }
  std::array<uint8_t, 32> finish();

private:
  void block(const uint8_t* data);

  uint32_t state_[8];
  uint8_t buffer_[64];
  size_t used_ = 0;
  uint64_t length_ = 0;
};

// Relative paths of the design files in byte order
std::vector<std::string> build_files(const std::string& checkout);
uint32_t build_id(const std::string& checkout);

}

#endif

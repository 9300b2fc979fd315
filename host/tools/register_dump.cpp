#include <cstdio>

#include "registers.h"

int main()
{
  using namespace bench;

  for (const auto& row : REGISTER_ROWS)
    std::printf("REG\t%s\t%s\t0x%02X\t%u\t%u\t%s\t%s\n", row.page, row.name, row.offset, row.count, row.stride,
                row.access, row.bits);
  for (const auto& row : FIELD_ROWS)
    std::printf("FIELD\t%s\t%s\t%u\t%u\t%s\n", row.page, row.name, row.msb, row.lsb, row.words);
  for (const auto& row : INDEX_ROWS)
    std::printf("INDEX\t%s\t%s\t%u\t%u\n", row.table, row.name, row.first, row.count);
  for (const auto& row : RECORD_ROWS)
    std::printf("RECORD\t%s\t%s\t%u\t%u\n", row.page, row.name, row.msb, row.lsb);
  return 0;
}

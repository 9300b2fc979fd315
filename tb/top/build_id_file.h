#ifndef TOP_BUILD_ID_FILE_H
#define TOP_BUILD_ID_FILE_H

#include <cctype>
#include <cstdint>
#include <cstdio>
#include <string>

// The value is the one 32-bit hexadecimal literal of the generated package,
// read from the checkout that the bench runs in.
inline bool package_build_id(uint32_t& value, std::string& problem) {
  const char* path = "build/gen/build_id_pkg.sv";
  FILE* file = std::fopen(path, "r");
  if (!file) {
    problem = std::string("cannot open ") + path;
    return false;
  }
  std::string text;
  char chunk[512];
  size_t n;
  while ((n = std::fread(chunk, 1, sizeof(chunk), file)) > 0)
    text.append(chunk, n);
  std::fclose(file);
  unsigned found = 0;
  for (size_t at = text.find("32'h"); at != std::string::npos; at = text.find("32'h", at + 4)) {
    std::string digits;
    for (size_t i = at + 4; i < text.size() && (std::isxdigit((unsigned char)text[i]) || text[i] == '_'); i++)
      if (text[i] != '_')
        digits += text[i];
    if (digits.size() != 8) {
      problem = "a literal of " + std::to_string(digits.size()) + " digits in " + path;
      return false;
    }
    value = uint32_t(std::stoul(digits, nullptr, 16));
    found++;
  }
  if (found != 1) {
    problem = std::to_string(found) + " 32-bit literals in " + path;
    return false;
  }
  return true;
}

#endif

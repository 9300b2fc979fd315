module hash_vectors_check;
  import engine_pkg::*;

  string        path;
  string        line;
  int           file;
  int           fields;
  int           rows;
  int           errors;
  int           map, keylen, size, base, bank, word, bucket;
  logic [127:0] key, masked;
  logic [31:0]  hash;
  logic [15:0]  digest;
  logic [127:0] rtl_masked;
  logic [31:0]  rtl_hash;
  logic [7:0]   rtl_bucket;
  logic [9:0]   rtl_word;

  initial begin
    rows = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "FAIL hash_vectors: no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL hash_vectors: cannot open %0s", path);

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%d %d %d %d %h %h %h %d %d %d %h",
                       map, keylen, size, base, key, masked, hash, bank, word, bucket, digest);
      if (fields != 11) begin
        $display("FAIL hash_vectors: bad line: %0s", line);
        errors++;
        continue;
      end

      rtl_masked = key_mask(key, keylen[3:0]);
      rtl_hash = key_hash(rtl_masked, map[3:0]);
      rtl_bucket = rtl_hash[10:3] & ((9'd1 << ((size > 8) ? 8 : size)) - 9'd1);
      rtl_word = {base[9:2], 2'b00} + {rtl_bucket, 2'b00};
      if (rtl_masked !== masked || rtl_hash !== hash || rtl_hash[31:16] !== digest || rtl_hash[2:0] != bank[2:0] ||
          rtl_word != word[9:0] || rtl_word[9:2] != bucket[7:0]) begin
        $display("FAIL hash_vectors: map %0d key %h gives %h %h word %0d, file has %h %h word %0d bucket %0d", map, key,
                 rtl_masked, rtl_hash, rtl_word, masked, hash, word, bucket);
        errors++;
      end
      rows++;
    end
    $fclose(file);

    // Empty or unreadable table
    if (rows < 32)
      $fatal(1, "FAIL hash_vectors: only %0d rows", rows);
    if (errors != 0)
      $fatal(1, "FAIL hash_vectors: %0d of %0d rows differ", errors, rows);
    $display("PASS hash_vectors: %0d rows match engine_pkg", rows);
    $finish;
  end
endmodule

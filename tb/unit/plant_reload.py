import sys

source = open(sys.argv[1]).read()

# The write reset no longer asks the reader for a flush. The writer instead
# reloads its pointer from the synchronized read pointer and reopens.
edits = [
    ("      write_open    <= 1'b0;\n      flush_request <= 1'b1;",
     "      write_open    <= 1'b0;\n      flush_request <= 1'b0;"),
    ("      write_gray <= '0;\n    end else if (write_valid && write_ready) begin",
     "      write_gray <= '0;\n"
     "    end else if (!write_open && !flush_request && !flush_ack_seen && !read_reset_seen) begin\n"
     "      write_gray <= read_gray_seen;\n"
     "      for (int i = 0; i <= DEPTH_LOG2; i++) write_bin[i] <= ^(read_gray_seen >> i);\n"
     "    end else if (write_valid && write_ready) begin"),
]
for before, after in edits:
    if source.count(before) != 1:
        sys.exit("plant_reload: the FIFO source no longer has the expected lines")
    source = source.replace(before, after)

open(sys.argv[2], "w").write(source)

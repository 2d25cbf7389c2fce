#!/usr/bin/env python3
"""Write rows_of_six.mem, the request sequence whose rows close with six segments."""

# Beats are (A, B) class pairs. Seven requests and seven responses fill their rows up to one free
# group in column 1, and the beat (S, R) then closes request row 0 short with seven. Each later cycle
# of five requests, seven responses and one (S, R) closes the next request row with six.
# B's row closes short whenever both rows have a single free group in the column, whichever groups
# the allocator's order left, so the sequence depends on the segment counts alone.
first = [("R", "R"), ("R", "R"), ("R", "R"), ("R", "-"),
         ("S", "S"), ("S", "S"), ("S", "S"), ("S", "-"), ("S", "R")]
cycle = [("R", "R"), ("R", "R"), ("R", "-"),
         ("S", "S"), ("S", "S"), ("S", "S"), ("S", "-"), ("S", "R")]

# add cycles up to the 90 request credits, then single requests
beats = list(first)
requests = 8
while requests + 6 <= 90:
    beats += cycle
    requests += 6
while requests < 90:
    beats.append(("R", "-"))
    requests += 1

# five beats to a flit
text = "".join(a + b for a, b in beats)
text += "-" * (-len(text) % 10)
flits = [text[i:i + 10] for i in range(0, len(text), 10)]
digits = {"R": "0", "S": "1", "W": "2", "C": "3", "-": "F"}
with open("rows_of_six.mem", "w") as out:
    out.write("// Request rows that close with six segments at full request credit use, written by rows_of_six.py\n")
    out.write("// One flit per line, one hex digit per segment, segment 0 first: 0 request, 1 response, 2 write data, F invalid\n")
    out.write("// Request row 0 closes with 7, rows 1 to 13 close with 6, and the 90th request segment lands in row 14\n")
    for flit in flits:
        out.write("".join(digits[c] for c in flit) + "  // " + flit + "\n")
print(f"rows_of_six.mem: {len(flits)} flits, {requests} requests")

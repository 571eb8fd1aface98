# deliberate test bug: the planned mean and longest length of the port-0
# read bus from the SRAMs to read station 1 are 15% too small, which the bus
# plan check must report.
import csv
import io

path = "doc/bus_plan.csv"
lines = open(path).read().splitlines(keepends=True)
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
for row in rows:
    if (row["bus"], row["port"], row["segment"]) == ("read", "0", "SRAM to read station 1"):
        for key in ("length_mean_um", "length_longest_um"):
            row[key] = f"{float(row[key]) * 0.85:.2f}"
        print("shortened", row["segment"], row["length_mean_um"], row["length_longest_um"])
out = io.StringIO()
writer = csv.DictWriter(out, fieldnames=rows[0].keys(), lineterminator="\n")
writer.writeheader()
writer.writerows(rows)
open(path, "w").write("".join(comments) + out.getvalue())

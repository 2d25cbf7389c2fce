# Latency bench build, shared by the seed and pair runs

# Build the bench once into $1/obj, reporting as $2
build_bench() {
    local build=$1
    local name=$2
    echo "$name: building the bench in $build"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --Mdir "$build/obj" --top-module allium_rxd_tb -o bench -j 4 \
        -Irtl -Imodel -Itb models/*.sv \
        $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
        > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "$name: build failed"; exit 1; }
}

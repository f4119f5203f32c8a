# ============================================================================
# build.sh : build and run steps shared by the top-level scripts
# ============================================================================
# Sourced by run_ci.sh and run_full.sh, which set root and build.

verilator_flags=(--binary --timing -O2 -CFLAGS -O2 --threads 1 -j 2 --timescale 1ns/1fs
                 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSED -Wno-PINCONNECTEMPTY)

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

build_primitives() {
    mkdir -p "$build/primitives"
    verilator "${verilator_flags[@]}" --top-module tb_primitives -Mdir "$build/primitives/obj" \
        -o tb_primitives "$root"/tb/primitives/*.sv "$root/tests/top/tb_primitives.sv" \
        > "$build/primitives/build.txt" 2>&1 &&
        cp "$build/primitives/obj/tb_primitives" "$build/primitives/tb_primitives" ||
        { tail -20 "$build/primitives/build.txt"; echo "FAIL build of tb_primitives"; return 1; }
}

build_sensor() {
    mkdir -p "$build/sensor"
    verilator "${verilator_flags[@]}" --top-module tb_sensor -Mdir "$build/sensor/obj" -o tb_sensor \
        "$root/tb/tb_link_pkg.sv" "$root/tb/sensor_model.sv" "$root/tests/top/tb_sensor.sv" \
        > "$build/sensor/build.txt" 2>&1 &&
        cp "$build/sensor/obj/tb_sensor" "$build/sensor/tb_sensor" ||
        { tail -20 "$build/sensor/build.txt"; echo "FAIL build of tb_sensor"; return 1; }
}

build_testbench() {
    local rtl sources
    mkdir -p "$build/top" "$build/runs"
    rtl=("$root/rtl/pkg/wf_pkg.sv")
    rtl+=($(ls "$root"/rtl/lib/*.sv | sort))
    # Unit packages go ahead of the modules that import them
    rtl+=($(ls "$root"/rtl/*/*_pkg.sv | grep -v '/rtl/pkg/\|/rtl/lib/' | sort))
    rtl+=($(ls "$root"/rtl/*/*.sv | grep -v '/rtl/pkg/\|/rtl/lib/\|_pkg\.sv$' | sort))
    sources=("$root/tb/tb_link_pkg.sv" "$root"/tb/primitives/*.sv "$root/tb/clock_source.sv"
             "$root/tb/timing_system.sv" "$root/tb/sensor_model.sv" "$root/tb/sdram_model.sv"
             "$root/tb/ft601_host.sv" "$root/tb/tb_top.sv")
    for file in "${sources[@]}"; do
        [ -f "$file" ] || { echo "FAIL build of tb_top: $file is missing"; return 1; }
    done
    verilator "${verilator_flags[@]}" --top-module tb_top -Mdir "$build/top/obj" -o tb_top \
        "${rtl[@]}" "${sources[@]}" > "$build/top/build.txt" 2>&1 &&
        cp "$build/top/obj/tb_top" "$build/top/tb_top" ||
        { grep -m 20 '%Error' "$build/top/build.txt"; echo "FAIL build of tb_top"; return 1; }
}

build_generator() {
    mkdir -p "$build/model"
    verilator --binary -O2 -CFLAGS -O2 -j 2 --top-module wf_stream_gen -Mdir "$build/model/obj_gen" \
        -o wf_stream_gen "$root/model/wf_stream_gen.sv" > "$build/model/build_gen.txt" 2>&1 &&
        cp "$build/model/obj_gen/wf_stream_gen" "$build/model/wf_stream_gen" ||
        { tail -20 "$build/model/build_gen.txt"; echo "FAIL build of wf_stream_gen"; return 1; }
}

build_model() {
    mkdir -p "$build/model"
    verilator --binary -O2 -CFLAGS -O2 -j 2 --top-module wf_ref_model -Mdir "$build/model/obj" \
        -o wf_ref_model "$root/model/wf_ref_model.sv" > "$build/model/build.txt" 2>&1 &&
        cp "$build/model/obj/wf_ref_model" "$build/model/wf_ref_model" ||
        { tail -20 "$build/model/build.txt"; echo "FAIL build of wf_ref_model"; return 1; }
}

# ----------------------------------------------------------------------------
# One run: testbench, reference model on the tapped hits, record comparison
# ----------------------------------------------------------------------------

run_test() {
    local name=$1 stimulus=$2
    shift 2
    local out=$build/runs/$name
    local start end wall simulated status

    rm -f "$out".hits "$out".windows "$out".records "$out".other "$out".log "$out".expected* "$out".compare
    start=$(date +%s.%N)
    # gen(k=v,...) runs the stream generator with those options first
    case $stimulus in
        gen\(*\))
            local options
            options=$(echo "$stimulus" | sed 's/^gen(//; s/)$//; s/,/ +/g; s/^/+/')
            mkdir -p "$build/stimuli"
            # shellcheck disable=SC2086
            if ! "$build/model/wf_stream_gen" $options "+out=$build/stimuli/$name" > "$out.generator" 2>&1; then
                echo "FAIL $name: stream generator, see $out.generator"
                return 1
            fi
            stimulus=$build/stimuli/$name.stim ;;
        /*) ;;
        *)  stimulus=$root/$stimulus ;;
    esac
    "$build/top/tb_top" "+stim=$stimulus" "+hits=$out.hits" "+windows=$out.windows" \
        "+records=$out.records" "+other=$out.other" "$@" > "$out.log" 2>&1
    status=$?
    end=$(date +%s.%N)
    wall=$(awk "BEGIN { printf \"%.1f\", $end - $start }")
    simulated=$(sed -n 's/^simulated \([0-9.]*\) us.*/\1/p' "$out.log" | tail -1)
    echo "$name: ${simulated:-?} us simulated in $wall s" > "$out.speed"

    if [ $status -ne 0 ] || ! grep -q '^tb_top: .* 0 failed' "$out.log"; then
        echo "FAIL $name: testbench (exit status $status), see $out.log"
        grep -m 6 '^FAIL\|%Error\|%Fatal' "$out.log"
        echo "$(grep -c 'violation' "$out.log") errors reported by the bridge and SDRAM models"
        return 1
    fi
    if ! "$build/model/wf_ref_model" "+hits=$out.hits" "+out=$out.expected" > "$out.model" 2>&1; then
        echo "FAIL $name: reference model on the tapped hits, see $out.model"
        return 1
    fi
    python3 "$root/tests/top/filter_records.py" "$out.windows" "$out.expected" "$out.expected.kept" > "$out.filter" &&
        python3 "$root/tests/top/filter_records.py" "$out.windows" "$out.records" "$out.records.kept" >> "$out.filter" ||
        { echo "FAIL $name: record filter"; return 1; }
    if ! python3 "$root/tools/compare_records.py" "$out.expected.kept" "$out.records.kept" > "$out.compare" 2>&1; then
        echo "FAIL $name: records differ from the model, see $out.compare"
        tail -4 "$out.compare"
        return 1
    fi
    echo "PASS $name: $(tail -1 "$out.compare"), ${simulated:-?} us in ${wall%.*} s"
}

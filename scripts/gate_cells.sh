#!/bin/sh
# Kit cell models for netlist simulation in all three Vt flavours
set -e

if [ $# -ne 2 ]; then
    echo "usage: gate_cells.sh PLATFORM_DIR OUT_DIR" >&2
    exit 2
fi
models="$1/verilog/stdcell"
out="$2"
mkdir -p "$out"

# dff.v is left out: it defines the plain flops a second time.
sources="$models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/asap7sc7p5t_SEQ_RVT_TT_220101.v
    $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/empty.v"
for source in $sources; do
    test -r "$source" || { echo "gate_cells.sh: cannot read $source" >&2; exit 1; }
done

# The platform has Verilog for the RVT cells only. LVT and SLVT cells behave
# the same, so their models are copies with the name suffix changed. The UDP
# definitions are guarded by `ifdef, so the three copies share one set.
for vt in R L SL; do
    cat $sources | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/cells_$vt.v.new"
    mv -f "$out/cells_$vt.v.new" "$out/cells_$vt.v"
done
echo "cell models: $out/cells_R.v cells_L.v cells_SL.v"

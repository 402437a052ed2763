#!/usr/bin/env bash
# ==============================================================================
# views.sh  Hand-off views of a revision, one corner a session
# ==============================================================================
set -euo pipefail

revision=${1:?usage: flow/views.sh base|flight}
openroad_run="${OPENROAD:-openroad} -threads ${THREADS:-3} -no_init -no_splash -exit"
views_dir=$BUILD_DIR/views/$revision
mkdir -p $views_dir

for corner in tt ss ff; do
    VIEWS_REVISION=$revision VIEWS_CORNER=$corner $openroad_run flow/views.tcl \
        2>&1 | tee $views_dir/views_$corner.log
done
VIEWS_REVISION=$revision VIEWS_CORNER=tt VIEWS_MODE=shift $openroad_run flow/views.tcl \
    2>&1 | tee $views_dir/views_shift.log

case $revision in
    base)   cp $BUILD_DIR/final/final.gds $views_dir/capoeira_cr.gds ;;
    flight) cp $BUILD_DIR/eco/eco.gds $views_dir/capoeira_cr.gds ;;
esac

for view in capoeira_cr.gds capoeira_cr.lef capoeira_cr.v capoeira_cr_pg.v capoeira_cr.func.sdc capoeira_cr.shift.sdc \
            capoeira_cr_ss.lib capoeira_cr_tt.lib capoeira_cr_ff.lib \
            capoeira_cr_ss.spef capoeira_cr_tt.spef capoeira_cr_ff.spef; do
    if [ ! -s $views_dir/$view ]; then
        echo "views: $views_dir/$view is missing"
        exit 1
    fi
done
echo "views: $revision written to $views_dir"

/<lef-files>/d
